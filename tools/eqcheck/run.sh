#!/usr/bin/env bash
# Equivalence of a level's netlist with its RTL
#
# tools/eqcheck/run.sh LEVEL [NETLIST [WORK]]
# EQUIV_SYNTH_DIR names the synthesis folder whose sources and stages are
# used (the final drop's). EQUIV_REMOVE_PORTS lists outputs that the check
# leaves out (scan_out once the chains are stitched). Runs in the real folder behind build/, because
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder.
set -euo pipefail

level=$1
root=$(pwd)
synth=$root/${EQUIV_SYNTH_DIR:-build/$level/synth}
netlist=$(realpath "${2:-$synth/$level.v}")
work=$(realpath -m "${3:-$root/build/$level/synth/equiv}")
lib_dir=$(realpath "$root/${LIB_DIR:-build/lib/asap7}")
macro_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
remove_ports=${EQUIV_REMOVE_PORTS:-}
start=$(date +%s)

# Collect the design's facts
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$level.json)
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$level.json)
boxes=()
if [ "$level" = router ]; then
    boxes=(--blackbox link_port --blackbox local_port)
fi
reference_options=()
netlist_options=()
for port in $remove_ports; do
    reference_options+=(--remove-port "$port")
    netlist_options+=(--remove-port "$port")
done

# Lay out the inputs one folder below the working folder
echo "Preparing the equivalence check of $level in $work"
echo "netlist: $netlist"
rm -rf "$work"
mkdir -p "$work/in"
libs=()
names=()
for lib in "$lib_dir"/*.lib "$macro_dir"/fakeregfile_128x64.lib "$macro_dir"/fakeregfile_64x64.lib "$macro_dir"/fakeram7_256x34.lib; do
    libs+=(--lib "$lib")
    names+=("'$lib'")
done
gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" "${reference_options[@]}" -o "$work/in/ref.v" $(cat "$synth/sources.txt")

# Copy the netlist without the removed outputs and the cells that have no logic
python3 "$root/tools/eqcheck/prepare_netlist.py" "$netlist" "$work/in/net.v" --top "$top" "${netlist_options[@]}" \
    --remove-cell TAPCELL_ --remove-cell FILLER --remove-cell DECAP
cp -r "$synth/stages" "$work/in/stages"
list=$(IFS=,; echo "${names[*]}")
sed -e "s|@TOP@|$top|g" -e "s|@CLOCKS@|$clocks|" -e "s|@LIBS@|$list|" "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# Prove; only exit 0 passes
echo "Running the equivalence check of $level"
cd "$work"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
    tail -20 equiv.log
    echo "FAIL: $level netlist is not proved equal to its RTL"
    exit 1
fi
grep Verdict equiv.log
echo "PASS: $level netlist equals its RTL"
