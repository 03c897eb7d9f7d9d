#!/usr/bin/env bash
# Held register checks on the gated revision's bench
#
# scripts/held_check.sh [SOURCE_FOLDER]
set -uo pipefail

root=$(pwd)
src=$(realpath "${1:-build/gated/src}")
build=${HELD_BUILD:-build/gating/held}
[ "${build#/}" = "$build" ] && build=$root/$build
checker=$root/tests/gating/held_check.sv
bench_list=$src/tb/run_bench.sh
groups="entry_word rd_word buf_wr_flit write_code bypass"
held_groups="entry_word rd_word buf_wr_flit write_code"

for file in "$checker" "$bench_list" "$src/tb/router_tb.sv"; do
  if [ ! -f "$file" ]; then
    echo "FAIL: $file is missing"
    exit 1
  fi
done

# Take the runs and the clock period from the bench's own list
runs=$(grep -o '^[^#]*+test=[^"]*' "$bench_list" | sed 's/^[^+]*//' | grep -v 'window=strict' |
  grep -e "${HELD_ONLY:-.}")
period_ns=$(sed -n 's/^period_ns=\([0-9.]*\)$/\1/p' "$bench_list")
if [ -z "$runs" ] || [ -z "$period_ns" ]; then
  echo "FAIL: no runs or no clock period found in $bench_list"
  exit 1
fi
echo "runs from $bench_list, less the strict-window run:"
echo "$runs" | sed 's/^/  /'

# Build
mkdir -p "$build"
echo "building the bench with the held register checks in $build/obj"
cd "$src" || exit 1
if ! verilator --binary --timing -Wno-fatal --top-module router_tb \
    tb/macros/macro_fault_pkg.sv tb/macros/*.sv cells/*.sv rtl/*.sv tb/router_tb_pkg.sv tb/router_tb.sv \
    "$checker" -Itb -Mdir "$build/obj" -j 4 > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "FAIL: build"
  exit 1
fi

# Run each, judging the bench's verdict and the checkers' counts
start=$(date +%s)
: > "$build/summary.txt"
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  timeout 300 "$build/obj/Vrouter_tb" $plusargs +period_ns="$period_ns" > "$log" 2>&1
  status=$?

  verdict=$(grep -v '^- \|^FIGURE \|^HELD ' "$log" | tail -n 1)
  problems=""
  if [ "$status" -ne 0 ]; then problems="$problems exit $status;"; fi
  if [ "$verdict" != "BENCH PASS" ]; then problems="$problems last line '$verdict';"; fi
  if grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then problems="$problems errors in the log;"; fi

  # Add up the checks of each group over its instances, and the hold checks of a held group
  counts=""
  for group in $groups; do
    lines=$(grep "^HELD .* $group: " "$log")
    if [ -z "$lines" ]; then
      problems="$problems no $group count;"
      continue
    fi
    format="^HELD [^ ]* $group: [0-9]* checks, [0-9]* [a-z ]*"
    held=0
    if echo " $held_groups " | grep -q " $group "; then
      held=1
      format="$format, [0-9]* holds"
    fi
    if echo "$lines" | grep -qv "$format\$"; then
      problems="$problems unparsed $group count;"
      continue
    fi
    total=$(echo "$lines" | awk '{ sum += $4 } END { print sum }')
    instances=$(echo "$lines" | wc -l)
    counts="$counts $group $total/$instances"
    if [ $held -eq 1 ]; then
      holds=$(echo "$lines" | awk '{ sum += $(NF - 1) } END { print sum }')
      counts="$counts ($holds holds)"
      if [ "$holds" -eq 0 ]; then problems="$problems no $group hold checked;"; fi
    fi
  done

  if [ -z "$problems" ]; then
    echo "PASS $name:$counts" | tee -a "$build/summary.txt"
  else
    echo "FAIL $name:$problems" | tee -a "$build/summary.txt"
    grep -m 3 "%Error\|ERROR" "$log" | sed 's/^/    /'
  fi
done <<< "$runs"

passed=$(grep -c "^PASS" "$build/summary.txt")
failed=$(grep -c "^FAIL" "$build/summary.txt")
echo "checks are totals over the group's instances (checks/instances); holds are the edges checked with"
echo "the group's enable low; runs took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
