#!/bin/bash
# Lap check proofs and counterexamples

set -u
cd "$(dirname "$0")/../.."

work=build/formal
jobs=2
suite=${1:-proofs}

case $suite in
  proofs)
    tasks="fixed:PASS wander_next:PASS wander2_next:PASS anyorder_next:PASS skew_edge:PASS broken:FAIL"
    ;;
  traces)
    tasks="wander:FAIL skew_next:FAIL"
    ;;
  cover)
    tasks="fixed_cover:PASS"
    ;;
  *)
    echo "usage: $0 [proofs|traces|cover]" >&2
    exit 2
    ;;
esac

mkdir -p "$work"
work=$(cd "$work" && pwd)

# Let the broken copy's count check pass distance D-2, a read two cycles late
make_broken() {
  mkdir -p "$work/broken"
  sed 's/(distance >= 5'"'"'(Depth - 2))/(distance >= 5'"'"'(Depth - 1))/' \
    rtl/rx_fifo.sv > "$work/broken/rx_fifo.sv"
  if cmp -s rtl/rx_fifo.sv "$work/broken/rx_fifo.sv"; then
    echo "formal-lap: FAIL: the count window was not found in rtl/rx_fifo.sv"
    return 1
  fi
  echo "formal-lap: broken copy in $work/broken/rx_fifo.sv, count error range [D-1, 2D-3]"
}

# Run one task and compare its result with the one expected
run_task() {
  local task=$1
  local expected=$2
  local dir=$work/lap_$task
  local log=$work/lap_$task.log
  local done_line result depth closed

  echo "formal-lap: $task: running, expecting $expected, log in $log"
  (cd tests/formal && sby -f -j "$jobs" -d "$dir" lap_check.sby "$task") > "$log" 2>&1
  done_line=$(grep -E '\] DONE \(' "$log" | tail -1)
  result=$(echo "$done_line" | sed -n 's/.*DONE (\([A-Z]*\),.*/\1/p')

  grep -E 'summary: (Elapsed clock|engine_0 .* returned|successful|counterexample|  failed)|Reached cover' "$log" \
    | sed 's/^SBY *[0-9:]* \[[^]]*\] /  /'
  if [ -f "$dir/engine_0/logfile_induction.txt" ] && [ "$result" = PASS ]; then
    depth=$(sed -n 's/^depth //p' "$dir/config.sby")
    closed=$(grep 'Trying induction in step' "$dir/engine_0/logfile_induction.txt" | tail -1 | sed 's/.*step \([0-9]*\).*/\1/')
    echo "  induction closed at step $closed of $depth, over $((depth - closed)) steps"
  fi
  if [ "$result" = FAIL ] && [ -f "$dir/engine_0/trace.vcd" ]; then
    python3 tests/formal/lap_trace.py "$dir/engine_0/trace.vcd" > "$work/lap_$task.trace"
    echo "  trace table in $work/lap_$task.trace"
  fi

  if [ "$result" != "$expected" ]; then
    echo "formal-lap: FAIL: $task gave ${result:-no result}, expected $expected"
    return 1
  fi
  echo "formal-lap: $task: $result as expected"
}

status=0

if [ "$suite" = proofs ]; then
  make_broken || status=1
fi

for entry in $tasks; do
  run_task "${entry%%:*}" "${entry##*:}" || status=1
done

if [ $status -eq 0 ]; then
  echo "formal-lap: PASS ($suite)"
else
  echo "formal-lap: FAIL ($suite)"
fi
exit $status
