#!/usr/bin/env bash
# Four-state reset check of the router
#
# tools/fourstate.sh [RTL_FOLDER]
# Simulation models of kit cells that the RTL instantiates are taken from
# the folder cells beside RTL_FOLDER, where it exists. FOURSTATE_EXTRA adds
# files, such as checkers bound into the design.
# Passes only if the simulator exits with 0 and the bench's last line is BENCH PASS.
set -uo pipefail

rtl_dir=${1:-rtl}
work=${FOURSTATE_WORK:-build/fourstate}
mkdir -p "$work"
log=$work/sim.log

if ! command -v poppy > /dev/null; then
    echo "FAIL: the simulator poppy is not on PATH"
    exit 1
fi

# List the sources, the macro models first
files=$work/files.f
{
    echo tb/macros/macro_fault_pkg.sv
    ls tb/macros/fake*.sv
    if [ -d "$rtl_dir/../cells" ]; then
        ls "$rtl_dir"/../cells/*.sv
    fi
    ls "$rtl_dir"/*.sv
    echo tb/router_tb_pkg.sv
    echo tb/fourstate/fourstate_tb.sv
    for extra in ${FOURSTATE_EXTRA:-}; do
        echo "$extra"
    done
} > "$files" || { echo "FAIL: sources missing"; exit 1; }

# Run the bench from X, four states throughout
echo "Running the four-state bench on $rtl_dir (log in $log)"
poppy sim -f "$files" --top fourstate_tb --seed 1 --threads 4 --build-threads 4 > "$log" 2>&1
status=$?

# Judge the exit code and the last line
grep -E "unknown after reset|Error|error:" "$log" | head -5
last=$(grep -v '^[[:space:]]*$' "$log" | tail -n 1)
echo "exit $status, last line: $last"
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
    echo "FAIL: four-state bench"
    exit 1
fi
echo "PASS: four-state bench"
