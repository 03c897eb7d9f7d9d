#!/usr/bin/env bash
# Receive reset check of the gated FIFO entry words
#
# tests/gating/receive_reset_check.sh [SOURCE_FOLDER]
# Runs the gated copy's bench with tests/gating/receive_reset_check.sv bound
# in, where the reset runs must pass and the receive reset run must check
# edges, then a copy whose entry gates ignore the receive reset, where the
# receive reset run must fail by the checker's report.
set -uo pipefail

root=$(pwd)
src=$(realpath "${1:-build/gated/src}")
build=$root/${RESET_CHECK_BUILD:-build/gating/reset-check}
mutant=$root/${RESET_CHECK_MUTANT:-build/gating/reset-mutant}
checker=$root/tests/gating/receive_reset_check.sv
bench_list=$src/tb/run_bench.sh
enable="rx_rst_n & wr_valid"
broken="1'b1 & wr_valid"

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in "$checker" "$bench_list" "$src/tb/router_tb.sv" "$src/rtl/rx_fifo.sv"; do
  [ -f "$file" ] || fail "$file is missing (make gated-src makes the gated copy)"
done
period_ns=$(sed -n 's/^period_ns=\([0-9.]*\)$/\1/p' "$bench_list")
[ -n "$period_ns" ] || fail "no clock period in $bench_list"

# Build the bench of a source folder with the checker
build_bench() {
  local from=$1 obj=$2
  mkdir -p "$obj"
  echo "building the bench of $from in $obj"
  if ! (cd "$from" && verilator --binary --timing -Wno-fatal --top-module router_tb \
      tb/macros/macro_fault_pkg.sv tb/macros/*.sv cells/*.sv rtl/*.sv tb/router_tb_pkg.sv tb/router_tb.sv \
      "$checker" -Itb -Mdir "$obj" -j 2) > "$obj/build.log" 2>&1; then
    tail -n 20 "$obj/build.log"
    return 1
  fi
}

# Run the bench from its source folder, which holds its data; sets problems, instances and edges
run_bench() {
  local from=$1 obj=$2 plusargs=$3 log=$4 status lines
  echo "running $plusargs, log in $log"
  (cd "$from" && timeout 300 "$obj/Vrouter_tb" $plusargs +period_ns="$period_ns") > "$log" 2>&1
  status=$?
  local verdict
  verdict=$(grep -v '^- \|^FIGURE \|^RESET_CHECK ' "$log" | grep . | tail -n 1)
  problems=""
  [ "$status" -eq 0 ] || problems="$problems exit $status;"
  [ "$verdict" = "BENCH PASS" ] || problems="$problems last line '$verdict';"
  if grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then problems="$problems errors in the log;"; fi
  lines=$(grep "^RESET_CHECK .*: [0-9]* edges checked" "$log")
  instances=$(echo "$lines" | grep -c .)
  edges=$(echo "$lines" | awk '{ sum += $3 } END { print sum + 0 }')
  echo "$lines" | sed 's/^/    /'
}

# Good copy: both reset runs pass, and the receive reset run checks edges
build_bench "$src" "$build/obj" || fail "build of the gated copy"
failed=0
for plusargs in "+test=reset_rx" "+test=reset_core,reset_min"; do
  name=$(echo "$plusargs" | sed 's/^+//')
  run_bench "$src" "$build/obj" "$plusargs" "$build/$name.log"
  if [ "$instances" -ne 4 ]; then problems="$problems $instances checker counts, 4 expected;"; fi
  if [ "$plusargs" = "+test=reset_rx" ] && [ "$edges" -eq 0 ]; then
    problems="$problems no edge checked in receive reset;"
  fi
  if [ -z "$problems" ]; then
    echo "PASS $name: $edges edges checked in receive reset"
  else
    echo "FAIL $name:$problems"
    grep -m 3 "%Error\|ERROR\|RESET_CHECK.*changed" "$build/$name.log" | sed 's/^/    /'
    failed=1
  fi
done

# Broken copy: the entry gates ignore the receive reset
echo "copying $src to $mutant/src with '$enable' made '$broken'"
rm -rf "$mutant"
mkdir -p "$mutant"
cp -r "$src" "$mutant/src" || fail "copy of $src"
[ "$(grep -c -F "$enable" "$mutant/src/rtl/rx_fifo.sv")" -eq 1 ] || fail "'$enable' is not in rx_fifo.sv exactly once"
sed -i "s/rx_rst_n & wr_valid/1'b1 \& wr_valid/" "$mutant/src/rtl/rx_fifo.sv"
[ "$(grep -c -F "$broken" "$mutant/src/rtl/rx_fifo.sv")" -eq 1 ] || fail "the change to rx_fifo.sv did not take"
diff "$src/rtl/rx_fifo.sv" "$mutant/src/rtl/rx_fifo.sv" | sed 's/^/    /'

build_bench "$mutant/src" "$mutant/obj" || fail "build of the broken copy"
run_bench "$mutant/src" "$mutant/obj" "+test=reset_rx" "$mutant/test=reset_rx.log"
report=$(grep -m 1 "receive_reset_check.*entry words changed\|RESET_CHECK .*changed across" "$mutant/test=reset_rx.log")
if [ -z "$problems" ]; then
  echo "FAIL broken copy: the receive reset run passed"
  failed=1
elif [ -z "$report" ] || ! grep -q "%Error.*receive_reset_check\|%Error.*entry words changed" "$mutant/test=reset_rx.log"; then
  echo "FAIL broken copy: the run failed without the checker's error:$problems"
  grep -m 3 "%Error\|ERROR" "$mutant/test=reset_rx.log" | sed 's/^/    /'
  failed=1
else
  echo "PASS broken copy: the receive reset run failed:$problems"
  grep "RESET_CHECK .*changed across\|%Error" "$mutant/test=reset_rx.log" | head -n 3 | cut -c 1-200 | sed 's/^/    /'
fi

[ "$failed" -eq 0 ] && echo "receive reset check: good copy passed, broken copy caught"
[ "$failed" -eq 0 ]
