#!/usr/bin/env bash
# Transmit words at a core reset, on the sources of one revision
#
# tests/reset/transmit_reset_check.sh NAME SOURCE_FOLDER
# Builds the top-level testbench of SOURCE_FOLDER (which holds rtl/ and tb/)
# with tests/reset/transmit_reset_check.sv bound in, with every register
# started from random contents, and runs the two core reset tests:
# reset_core asserts the core reset in mid-traffic at five offsets within a
# cycle, and reset_min asserts its first core reset at power-up. Each must
# pass with the checker's counts as expected. Then it builds a copy whose
# link transmit drives its word register to the pins without the reset gate,
# as before the mend, and that copy's reset_core run must fail by the
# checker's report. Work folders lie under build/reset-check/NAME, and
# RESET_CHECK_JOBS (4) sets the compiler's threads.
set -uo pipefail

root=$(pwd)
name=${1:?revision name}
src=$(realpath "${2:?source folder}")
work=$root/build/reset-check/$name
checker=$root/tests/reset/transmit_reset_check.sv
mended="assign tx_flit = tx_word & {288{rst_n}};"
unmended="assign tx_flit = tx_word;"
seed=${RESET_CHECK_SEED:-7}

fail() {
  echo "FAIL: $*"
  exit 1
}

for file in "$checker" "$src/tb/run_bench.sh" "$src/tb/router_tb.sv" "$src/rtl/link_transmit.sv"; do
  [ -f "$file" ] || fail "$file is missing"
done
period_ns=$(sed -n 's/^period_ns=\([0-9.]*\)$/\1/p' "$src/tb/run_bench.sh")
[ -n "$period_ns" ] || fail "no clock period in $src/tb/run_bench.sh"

# Build the bench of a source folder with the checker, registers random at start
build_bench() {
  local from=$1 obj=$2 cells=()
  mkdir -p "$obj"
  if [ -d "$from/cells" ]; then cells=("$from"/cells/*.sv); fi
  echo "building the bench of $from in $obj"
  if ! (cd "$from" && verilator --binary --timing -Wno-fatal --x-initial unique --top-module router_tb \
      tb/macros/macro_fault_pkg.sv tb/macros/*.sv "${cells[@]}" rtl/*.sv tb/router_tb_pkg.sv tb/router_tb.sv \
      "$checker" -Itb -Mdir "$obj" -j "${RESET_CHECK_JOBS:-4}") > "$obj/build.log" 2>&1; then
    tail -n 20 "$obj/build.log"
    return 1
  fi
}

# Run one test from its source folder, which holds its data; sets problems and counts
run_bench() {
  local from=$1 obj=$2 test=$3 log=$4 status verdict
  echo "running +test=$test, log in $log"
  (cd "$from" && timeout 300 "$obj/Vrouter_tb" +test="$test" +period_ns="$period_ns" \
      +verilator+rand+reset+2 +verilator+seed+"$seed") > "$log" 2>&1
  status=$?
  verdict=$(grep -v '^- \|^FIGURE \|^TX_RESET_CHECK' "$log" | grep . | tail -n 1)
  problems=""
  [ "$status" -eq 0 ] || problems="$problems exit $status;"
  [ "$verdict" = "BENCH PASS" ] || problems="$problems last line '$verdict';"
  if grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then problems="$problems errors in the log;"; fi
  counts=$(grep "^TX_RESET_CHECK: " "$log")
  [ "$(echo "$counts" | grep -c .)" -eq 1 ] || { problems="$problems no count line from the checker;"; counts=""; }
  assertions=$(echo "$counts" | sed -n 's/^TX_RESET_CHECK: \([0-9]*\) assertions.*/\1/p')
  traffic=$(echo "$counts" | sed -n 's/.* \([0-9]*\/[0-9]*\/[0-9]*\/[0-9]*\) with a flit.*/\1/p')
  edges=$(echo "$counts" | sed -n 's/.* \([0-9]*\) first edges in reset.*/\1/p')
  failures=$(echo "$counts" | sed -n 's/.* \([0-9]*\) failures$/\1/p')
  if [ -n "$counts" ] && { [ -z "$assertions" ] || [ -z "$traffic" ] || [ -z "$edges" ] || [ -z "$failures" ]; }; then
    problems="$problems unparsed count line '$counts';"
  fi
  echo "    $counts"
}

# The good copy: both tests pass, with the expected coverage
build_bench "$src" "$work/obj" || fail "build of $src"
failed=0
for test in reset_core reset_min; do
  run_bench "$src" "$work/obj" "$test" "$work/$test.log"
  if [ -n "$counts" ]; then
    [ "$failures" = 0 ] || problems="$problems $failures failed samples;"
    [ "${assertions:-0}" -ge 2 ] || problems="$problems only ${assertions:-0} assertions;"
    [ "$edges" = "$assertions" ] || problems="$problems $edges first edges for $assertions assertions;"
    if [ "$test" = reset_core ]; then
      for count in $(echo "$traffic" | tr / ' '); do
        [ "$count" -ge 1 ] || problems="$problems a link without a flit at any assertion ($traffic);"
      done
    fi
  fi
  if [ -z "$problems" ]; then
    echo "PASS $name $test"
  else
    echo "FAIL $name $test:$problems"
    grep -m 4 "%Error\|ERROR\|TX_RESET_CHECK .* at " "$work/$test.log" | cut -c 1-220 | sed 's/^/    /'
    failed=1
  fi
done

# The unmended copy: the word register straight to the pins
mutant=$work/unmended
echo "copying $src to $mutant with '$mended' made '$unmended'"
rm -rf "$mutant"
mkdir -p "$mutant"
cp -r "$src/rtl" "$src/tb" "$mutant/" || fail "copy of $src"
[ -d "$src/cells" ] && cp -r "$src/cells" "$mutant/"
for data in "$src"/*; do
  case "$(basename "$data")" in rtl|tb|cells) ;; *) ln -s "$data" "$mutant/" ;; esac
done
[ "$(grep -c -F "$mended" "$mutant/rtl/link_transmit.sv")" -eq 1 ] || fail "'$mended' is not in link_transmit.sv exactly once"
sed -i "s/assign tx_flit = tx_word & {288{rst_n}};/assign tx_flit = tx_word;/" "$mutant/rtl/link_transmit.sv"
[ "$(grep -c -F "$unmended" "$mutant/rtl/link_transmit.sv")" -eq 1 ] || fail "the change to link_transmit.sv did not take"
diff "$src/rtl/link_transmit.sv" "$mutant/rtl/link_transmit.sv" | sed 's/^/    /'
build_bench "$mutant" "$mutant/obj" || fail "build of the unmended copy"
run_bench "$mutant" "$mutant/obj" reset_core "$mutant/reset_core.log"
if [ -z "$problems" ]; then
  echo "FAIL $name unmended copy: reset_core passed"
  failed=1
elif [ "${failures:-0}" -eq 0 ] || ! grep -q "%Error.*transmit samples failed" "$mutant/reset_core.log"; then
  echo "FAIL $name unmended copy: the run failed without the checker's error:$problems"
  grep -m 3 "%Error\|ERROR" "$mutant/reset_core.log" | sed 's/^/    /'
  failed=1
else
  echo "PASS $name unmended copy: reset_core failed:$problems"
  grep "TX_RESET_CHECK .* at " "$mutant/reset_core.log" | head -n 3 | cut -c 1-220 | sed 's/^/    /'
fi

[ "$failed" -eq 0 ] && echo "transmit reset check of $name: good copy passed, unmended copy caught"
[ "$failed" -eq 0 ]
