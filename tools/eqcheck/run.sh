#!/usr/bin/env bash
# Equivalence of a level's synthesized netlist with its RTL
#
# tools/eqcheck/run.sh LEVEL [NETLIST]
# Runs in the real folder behind build/, because eqcheck refuses paths
# through a symbolic link and inputs in its working folder.
set -euo pipefail

level=$1
root=$(pwd)
synth=$root/build/$level/synth
netlist=$(realpath "${2:-$synth/$level.v}")
work=$(realpath -m "$root/build/$level/synth/equiv")
lib_dir=$(realpath "$root/${LIB_DIR:-build/lib/asap7}")
macro_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Collect the design's facts
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' designs/$level.json)
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' designs/$level.json)
boxes=()
if [ "$level" = router ]; then
    boxes=(--blackbox link_port --blackbox local_port)
fi

# Lay out the inputs one folder below the working folder
echo "Preparing the equivalence check of $level in $work"
rm -rf "$work"
mkdir -p "$work/in"
libs=()
names=()
for lib in "$lib_dir"/*.lib "$macro_dir"/fakeregfile_128x64.lib "$macro_dir"/fakeregfile_64x64.lib "$macro_dir"/fakeram7_256x34.lib; do
    libs+=(--lib "$lib")
    names+=("'$lib'")
done
gatesyn ref --top "$top" "${libs[@]}" "${boxes[@]}" -o "$work/in/ref.v" $(cat "$synth/sources.txt")
cp "$netlist" "$work/in/net.v"
cp -r "$synth/stages" "$work/in/stages"
list=$(IFS=,; echo "${names[*]}")
sed -e "s|@TOP@|$top|g" -e "s|@CLOCKS@|$clocks|" -e "s|@LIBS@|$list|" "$root/tools/eqcheck/job.yaml.in" > "$work/job.yaml"

# Prove; only exit 0 passes
echo "Running the equivalence check of $level"
cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 || { tail -20 equiv.log; echo "FAIL: $level netlist is not proved equal to its RTL"; exit 1; }
grep Verdict equiv.log
echo "PASS: $level netlist equals its RTL"
