#!/usr/bin/env bash
# Scan capture simulation of every level's routed netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: scripts/scan_capture.sh [--double-pulse] [--corrupt-expected] [--bypass-gate] [--seed N]"
  echo "         [--patterns N] [--phases PS,PS,...] [--netlists DIR] [--simulator HOOK] [LEVEL ...]"
}

flow=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow/platforms/asap7/verilog/stdcell
liberty=$flow/platforms/asap7/lib/NLDM
work=${SCAN_CAPTURE_WORK:-build/scan-capture}
netlist_dir=${SCAN_NETLISTS:-build}
simulator=${SCAN_SIMULATOR:-}
threads=${SCAN_THREADS:-6}
seed=${SCAN_SEED:-1}
suffix=${SCAN_SUFFIX:-}
patterns=${SCAN_PATTERNS:-4}
phases=${SCAN_PHASES:--1500,-750,0,750,1500}
faults=()
levels=()

while [ $# -gt 0 ]; do
  case $1 in
    --double-pulse) faults+=(--double-pulse) ;;
    --corrupt-expected) faults+=(--corrupt-expected) ;;
    --bypass-gate) faults+=(--bypass-gate) ;;
    --seed) seed=$2; shift ;;
    --patterns) patterns=$2; shift ;;
    --phases) phases=$2; shift ;;
    --netlists) netlist_dir=$2; shift ;;
    --simulator) simulator=$2; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; echo "FAIL: unknown option $1"; exit 1 ;;
    *) levels+=("$1") ;;
  esac
  shift
done
[ ${#levels[@]} -eq 0 ] && read -ra levels <<< "${SCAN_LEVELS:-link_port local_port router}"
[ "$threads" -gt 6 ] && threads=6

# Keep a faulty run's files apart from the real ones
mode=capture
if [ ${#faults[@]} -gt 0 ]; then
  mode=$(echo "${faults[@]}" | tr -d '-' | tr ' ' '_')
fi
[ -n "$simulator" ] && mode=$mode.$(basename "$simulator" .sh)

# Check the inputs before any build
missing=0
for path in "$stdcell" "$liberty" tb/macros/macro_fault_pkg.sv tb/scan/scan_capture_tb.sv \
    tb/scan/scan_cells.sv scripts/scan_capture.py scripts/scan_trace.py scripts/scan_liberty.py; do
  if [ ! -e "$path" ]; then
    echo "FAIL: missing $path"
    missing=1
  fi
done
if [ -n "$simulator" ]; then
  [ -x "$simulator" ] || { echo "FAIL: simulator hook $simulator is not executable"; missing=1; }
else
  command -v verilator >/dev/null || { echo "FAIL: no verilator on PATH"; missing=1; }
fi

# Under Verilator a clock forced around a gate breaks the shift through the gated flops, which
# hides the capture fault; a bypassed gate needs a simulator hook.
if [ -z "$simulator" ] && [[ " ${faults[*]} " == *" --bypass-gate "* ]]; then
  echo "FAIL: --bypass-gate needs a simulator hook"
  missing=1
fi
if [ "$missing" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

echo "scan capture: seed $seed, $patterns patterns a clock, offsets $phases ps," \
  "${simulator:-Verilator}${faults[*]:+, fault ${faults[*]}}"
started=$SECONDS

# A hook runs the kit's own cell models in four states. Verilator cannot run the kit's
# sequential tables, so it takes the flop models in tb/scan and the clock gate models written
# from the Liberty cells, with the combinational models.
kit_models=$(ls "$stdcell"/asap7sc7p5t_*.v 2>/dev/null)
combinational=$(echo "$kit_models" | grep -v _SEQ_)
macros="tb/macros/macro_fault_pkg.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv
  tb/macros/fakeram7_256x34.sv"

# Build the Verilator model of a level, unless nothing that it reads has changed
build_verilator() {
  local out=$1 case_dir=$2 netlists=$3
  local flags="--binary --timing -j $threads --threads 1 -MAKEFLAGS OPT_FAST=-O2
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN --x-initial unique --x-assign unique"
  local stamp
  stamp=$( (echo "$flags"; cat $netlists $combinational tb/scan/scan_cells.sv tb/scan/scan_capture_tb.sv \
    $macros "$out/gate_cells.v" "$out/threshold_cells.v" "$case_dir/bench.svh") | sha1sum | cut -c1-40)
  if [ -x "$out/obj/scan_capture" ] && [ "$(cat "$out/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "== $level: simulation is up to date"
    return 0
  fi
  echo "== $level: building"
  local start=$SECONDS
  rm -f "$out/stamp"
  cp "$case_dir/bench.svh" "$out/bench.svh"
  verilator $flags --top-module scan_capture_tb -I"$out" --Mdir "$out/obj" -o scan_capture \
    $macros $combinational tb/scan/scan_cells.sv "$out/gate_cells.v" "$out/threshold_cells.v" $netlists \
    tb/scan/scan_capture_tb.sv > "$out/build.log" 2>&1 || {
      tail -20 "$out/build.log"
      echo "FAIL: $level: simulation did not build, see $out/build.log"
      return 1
    }
  echo "$stamp" > "$out/stamp"
  echo "== $level: built in $((SECONDS - start)) s"
}

run_level() {
  local level=$1
  local netlists
  case $level in
    link_port|local_port)
      netlists="$netlist_dir/$level/final$suffix/$level.v" ;;
    router)
      netlists="$netlist_dir/router/final$suffix/router.v $netlist_dir/link_port/final$suffix/link_port.v $netlist_dir/local_port/final$suffix/local_port.v" ;;
    *)
      echo "FAIL: unknown level $level"
      return 1 ;;
  esac
  local out=$work/$level
  local case_dir=$out/$mode
  mkdir -p "$case_dir" "$out/netlist"
  rm -f "$case_dir/response.txt" "$case_dir/result.txt"

  # Copy the netlists, so that a new layout written meanwhile cannot mix with them
  local copies=""
  for path in $netlists; do
    [ -f "$path" ] || { echo "FAIL: $level: missing netlist $path"; return 1; }
    cp "$path" "$out/netlist/" || return 1
    copies="$copies $out/netlist/$(basename "$path")"
    echo "== $level: $path, $(date -r "$path" '+%F %T'), sha1 $(sha1sum < "$path" | cut -c1-12)"
  done
  netlists=$copies

  # Trace, draw the patterns and compute the expected state
  echo "== $level: expected state from the netlist and the kit's cell functions"
  python3 scripts/scan_capture.py prepare --top "$level" --liberty "$liberty" --out "$case_dir" \
    --stdcell "$stdcell" --aliases "$out/threshold_cells.v" --gate-models "$out/gate_cells.v" \
    --seed "$seed" --patterns "$patterns" \
    --phases="$phases" "${faults[@]}" $netlists > "$case_dir/prepare.log" 2>&1
  local status=$?
  cat "$case_dir/prepare.log"
  [ "$status" -eq 0 ] || { echo "FAIL: $level: no expected state, see $case_dir/prepare.log"; return 1; }

  # Shift, capture and shift out every pattern
  local command
  if [ -n "$simulator" ]; then
    local files=$case_dir/files.f
    { echo "+incdir+$case_dir"; echo $macros $kit_models "$out/threshold_cells.v" $netlists \
      tb/scan/scan_capture_tb.sv | tr ' ' '\n'; } > "$files"
    command=("$simulator" "$files" scan_capture_tb)
  else
    build_verilator "$out" "$case_dir" "$netlists" || return 1
    command=("$out/obj/scan_capture" +verilator+rand+reset+2 +verilator+seed+"$seed")
  fi
  echo "== $level: simulating"
  local start=$SECONDS
  "${command[@]}" +stimulus="$case_dir/stimulus.txt" +response="$case_dir/response.txt" 2>&1 \
    | tee "$case_dir/run.log" | grep --line-buffered -v "^- "
  status=${PIPESTATUS[0]}
  echo "== $level: simulated in $((SECONDS - start)) s, exit $status"
  [ "$status" -eq 0 ] || { echo "FAIL: $level: simulation ended with $status, see $case_dir/run.log"; return 1; }

  # Compare the chains' contents bit by bit
  python3 scripts/scan_capture.py compare --out "$case_dir" 2>&1 | tee "$case_dir/compare.log"
  return "${PIPESTATUS[0]}"
}

results=()
passed=0
failed=0
for level in "${levels[@]}"; do
  run_level "$level"
  status=$?
  line=$(cat "$work/$level/$mode/result.txt" 2>/dev/null)
  if [ -z "$line" ] || { [ "$status" -ne 0 ] && [ "${line#PASS}" != "$line" ]; }; then
    line="FAIL: $level, did not finish"
  fi
  if [ "$status" -eq 0 ] && [ "${line#PASS}" != "$line" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  results+=("$line")
done

echo "== scan capture summary, $((SECONDS - started)) s"
for line in "${results[@]}"; do
  echo "$line"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
