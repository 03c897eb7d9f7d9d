#!/bin/sh
# Register group activity of the workload

set -u
cd "$(dirname "$0")/.."

src=${1:-build/final/src}
name=${2:-$(basename "$(dirname "$src")")}
build=build/activity/$name
period_ns=0.909

fail() {
  echo "FAIL: $*"
  exit 1
}

command -v verilator > /dev/null || fail "no verilator on the path"
[ -d "$src/rtl" ] || fail "no RTL in $src; make final-src makes the final drop's copy"
for file in "$src/tb/router_tb_pkg.sv" "$src/tb/router_tb.sv" "$src/tb/macros/macro_fault_pkg.sv" \
    tests/activity/group_activity.sv; do
  [ -f "$file" ] || fail "no $file"
done

# Take the clock gate's cell model when the copy has one
cells=""
if [ -d "$src/cells" ]; then
  cells=$(ls "$src"/cells/*.sv 2> /dev/null) || fail "$src/cells holds no .sv model"
fi

# Build
rm -rf "$build"
mkdir -p "$build"
echo "building the bench from $src in $build/obj"
# shellcheck disable=SC2086
if ! verilator --binary --timing -Wno-fatal --top-module router_tb \
    "$src/tb/macros/macro_fault_pkg.sv" "$src"/tb/macros/*.sv $cells "$src"/rtl/*.sv \
    "$src/tb/router_tb_pkg.sv" "$src/tb/router_tb.sv" tests/activity/group_activity.sv \
    -I"$src/tb" -Mdir "$build/obj" -j 4 > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  fail "the bench did not build; see $build/build.log"
fi

# Run the workload
log=$build/workload.log
echo "running +test=workload"
timeout 300 "$build/obj/Vrouter_tb" +test=workload +period_ns=$period_ns > "$log" 2>&1
status=$?
[ "$status" -eq 0 ] || fail "the bench exited with $status; see $log"

# Check the verdict, ahead of the simulator's report and the counts
verdict=$(grep -v '^- \|^FIGURE \|^ACTIVITY ' "$log" | tail -n 1)
[ "$verdict" = "BENCH PASS" ] || fail "the workload ended with '$verdict', not BENCH PASS; see $log"
! grep -q "BENCH FAIL\|%Error\|%Fatal" "$log" || fail "the workload logged an error; see $log"

# Keep the counts
grep '^ACTIVITY ' "$log" > "$build/activity.txt"
count=$(wc -l < "$build/activity.txt")
[ "$count" -eq 46 ] || fail "$count ACTIVITY lines, 46 expected (8 per link port, 10 local, 4 top); see $log"
cat "$build/activity.txt"
echo "PASS: workload activity of $count groups in $build/activity.txt"
