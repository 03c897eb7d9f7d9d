#!/usr/bin/env bash
# Scan checks on faulty copies of the gated link port

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

checks=${1:-all}
suffix=${SCAN_SUFFIX:--gated}
source_netlist=${SCAN_NETLISTS:-build}/link_port/final$suffix/link_port.v
simulator=${SCAN_SIMULATOR:-}
work=${SCAN_BAD_WORK:-build/scan-bad}/$checks

case $checks in
  shift|capture|all) ;;
  *) echo "usage: tests/scan/bad_inputs.sh [shift|capture|all]"; echo "FAIL: unknown check set $checks"; exit 1 ;;
esac
if [ ! -f "$source_netlist" ]; then
  echo "FAIL: missing $source_netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

# Copy the netlist once, so that a new layout written meanwhile cannot mix with it
rm -rf "$work"
mkdir -p "$work"
cp "$source_netlist" "$work/link_port.v"
echo "== faulty copies of $source_netlist, sha1 $(sha1sum < "$work/link_port.v" | cut -c1-12)"

passed=0
failed=0

# Write a faulty copy of the link port netlist
mutate() {
  local name=$1
  shift
  mkdir -p "$work/$name/link_port/final$suffix"
  python3 tests/scan/mutate_netlist.py "$work/link_port.v" "$work/$name/link_port/final$suffix/link_port.v" "$@" \
    > "$work/$name/mutate.log" 2>&1
  local status=$?
  sed "s/^/== $name: /" "$work/$name/mutate.log"
  return $status
}

# Run a check on a faulty copy and require it to fail for the expected reason
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  local log=$work/$name/run.log
  echo "== $name: running $1"
  "$@" > "$log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    echo "FAIL: $name: the check passed on a faulty netlist, see $log"
    failed=$((failed + 1))
    return 1
  fi
  local reason
  reason=$(grep -m1 -E "$pattern" "$log")
  if [ -z "$reason" ]; then
    tail -5 "$log"
    echo "FAIL: $name: the check failed, but not with '$pattern', see $log"
    failed=$((failed + 1))
    return 1
  fi
  echo "PASS: $name: fails as expected: $reason"
  passed=$((passed + 1))
}

run_shift() {
  SCAN_NETLISTS=$work/$1 SCAN_SUFFIX=$suffix SCAN_LEVELS=link_port SCAN_WORK=$work/$1/shift \
    bash scripts/scan_shift.sh
}

run_capture() {
  local name=$1
  shift
  SCAN_SUFFIX=$suffix SCAN_CAPTURE_WORK=$work/$name/capture \
    bash scripts/scan_capture.sh ${simulator:+--simulator "$simulator"} --netlists "$work/$name" "$@" link_port
}

if [ "$checks" != capture ]; then
  # Tie one receive FIFO gate's test pin low, which closes it through the shift
  if mutate gate_test_tied --tie ICG "u_receive.u_fifo.g_entry[0].g_slice[0]" SE 0; then
    expect_failure gate_test_tied "FAIL: .*SE of clock gate .* is tied to 1'b0" run_shift gate_test_tied
  else
    failed=$((failed + 1))
  fi

  # Break the receive chain at a gated FIFO entry flop, which then loads its data in the shift
  if mutate chain_cut --tie SDF "u_receive.u_fifo.entry_word[0]" SE 0; then
    expect_failure chain_cut "^FAIL: chain 1, [1-9][0-9]* of [0-9]+ bits wrong" run_shift chain_cut
  else
    failed=$((failed + 1))
  fi
fi

if [ "$checks" != shift ]; then
  # Tie one write code gate's enable high, which leaves it open in every capture
  if mutate gate_enable_tied --tie ICG "u_buffer.g_word[0].g_quarter[0]" ENA 1; then
    expect_failure gate_enable_tied "FAIL: clock gate .* is open in capture whatever the state" \
      run_capture gate_enable_tied
  else
    failed=$((failed + 1))
  fi

  # Clock one write code gate's flops from the clock in front of the gate
  if mutate gate_bypassed --bypass "u_buffer.g_word[0].g_quarter[0]"; then
    expect_failure gate_bypassed "FAIL: clock gate .* clocks no flop" run_capture gate_bypassed
  else
    failed=$((failed + 1))
  fi

  # Bypass one gate in the simulation only, so that the expected state still holds its flops
  if [ -z "$simulator" ]; then
    echo "FAIL: simulation_bypass: needs a simulator hook in SCAN_SIMULATOR"
    failed=$((failed + 1))
  elif mutate simulation_bypass; then
    if expect_failure simulation_bypass "^FAIL: link_port, .* [1-9][0-9]* wrong" \
        run_capture simulation_bypass --bypass-gate; then
      # Check that exactly the gate's held flops read wrong, in every phase
      log=$work/simulation_bypass/run.log
      held=$(sed -n 's/^fault: clock gate .* bypassed in the simulation, \([0-9]*\) held flops .*/\1/p' "$log")
      phases=$(sed -n 's/^FAIL: link_port, .* x \([0-9]*\) phases, .*/\1/p' "$log" | head -1)
      wrong=$(sed -n 's/^FAIL: link_port, .* bits, \([0-9]*\) wrong, .*/\1/p' "$log" | head -1)
      if [ -n "$held" ] && [ -n "$phases" ] && [ "$wrong" = "$((held * phases))" ]; then
        echo "PASS: simulation_bypass: $wrong bits wrong, $held held flops x $phases phases"
        passed=$((passed + 1))
      else
        echo "FAIL: simulation_bypass: ${wrong:-no count of} bits wrong," \
          "expected ${held:-?} held flops x ${phases:-?} phases"
        failed=$((failed + 1))
      fi
    fi
  else
    failed=$((failed + 1))
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
