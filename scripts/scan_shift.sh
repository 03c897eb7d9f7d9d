#!/usr/bin/env bash
# Scan shift simulation of every level's routed netlist

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

flow=${FLOW_HOME:-/opt/orfs/flow}
stdcell=$flow/platforms/asap7/verilog/stdcell
liberty=$flow/platforms/asap7/lib/NLDM
work=${SCAN_WORK:-build/scan}
netlist_dir=${SCAN_NETLISTS:-build}
levels=${SCAN_LEVELS:-"link_port local_port router"}
threads=${SCAN_THREADS:-6}
suffix=${SCAN_SUFFIX:-}

# Take the kit's combinational models; the flops are in tb/scan and the clock gates are
# written from their Liberty cells
combinational=$(ls "$stdcell"/asap7sc7p5t_*.v 2>/dev/null | grep -v _SEQ_)

passed=0
failed=0

# Check the inputs before any build
missing=0
for path in "$stdcell" "$liberty" tb/macros/macro_fault_pkg.sv tb/scan/scan_shift_tb.sv tb/scan/scan_cells.sv \
    scripts/scan_trace.py scripts/scan_liberty.py; do
  if [ ! -e "$path" ]; then
    echo "FAIL: missing $path"
    missing=1
  fi
done
command -v verilator >/dev/null || { echo "FAIL: no verilator on PATH"; missing=1; }
if [ "$missing" -ne 0 ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

run_level() {
  local level=$1
  local chains netlists define
  local routes=()
  case $level in
    link_port)
      chains=0,1
      netlists="$netlist_dir/link_port/final$suffix/link_port.v"
      define=LEVEL_LINK_PORT ;;
    local_port)
      chains=0
      netlists="$netlist_dir/local_port/final$suffix/local_port.v"
      define=LEVEL_LOCAL_PORT ;;
    router)
      chains=0,1,2,3,4,5,6,7,8,9
      netlists="$netlist_dir/router/final$suffix/router.v $netlist_dir/link_port/final$suffix/link_port.v $netlist_dir/local_port/final$suffix/local_port.v"
      define=LEVEL_ROUTER
      for link in 0 1 2 3; do
        routes+=(--route "$((2 * link))=u_link$link[0]" --route "$((2 * link + 1))=u_link$link[1]")
      done
      routes+=(--route "8=u_local[0]" --route "9=") ;;
    *)
      echo "FAIL: unknown level $level"
      return 1 ;;
  esac
  local out=$work/$level
  mkdir -p "$out"

  # Trace the chains through the netlist
  echo "== $level: tracing chains $chains"
  python3 scripts/scan_trace.py --top "$level" --chains "$chains" --stdcell "$stdcell" \
    --liberty "$liberty" --gate-models "$out/gate_cells.v" "${routes[@]}" --plusargs "$out/chains.args" \
    --aliases "$out/threshold_cells.v" $netlists || return 1

  # Build the simulation
  echo "== $level: building"
  local start=$SECONDS
  verilator --binary --timing -j "$threads" --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTIDRIVEN \
    --x-initial unique --x-assign unique \
    --top-module scan_shift_tb -D$define --Mdir "$out/obj" -o scan_shift \
    tb/macros/macro_fault_pkg.sv tb/macros/fakeregfile_128x64.sv tb/macros/fakeregfile_64x64.sv \
    tb/macros/fakeram7_256x34.sv $combinational tb/scan/scan_cells.sv "$out/gate_cells.v" \
    "$out/threshold_cells.v" $netlists tb/scan/scan_shift_tb.sv > "$out/build.log" 2>&1 || {
      tail -20 "$out/build.log"
      echo "FAIL: $level did not build, see $out/build.log"
      return 1
    }
  echo "== $level: built in $((SECONDS - start)) s"

  # Shift the pattern through every chain
  "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+1 $(cat "$out/chains.args") \
    2>&1 | tee "$out/run.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] && grep -q '^PASS' "$out/run.log" && ! grep -q '^FAIL' "$out/run.log"
}

for level in $levels; do
  if run_level "$level"; then
    echo "PASS: $level"
    passed=$((passed + 1))
  else
    echo "FAIL: $level"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
