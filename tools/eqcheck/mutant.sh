#!/usr/bin/env bash
# Equivalence of one mutant of the router RTL with the RTL
#
# tools/eqcheck/mutant.sh NAME [WORK]
# NAME is a row of tests/cases/equivalent_mutants.tsv. The RTL is written as a reference, and a
# copy with the mutant is synthesized and proved against it, as in run.sh. The memories below the
# instances that the row lists are written as arrays in both, so that the check follows their
# contents; the other macros stay black boxes compared at their pins. Both designs start in reset.
# Exit 0 only when eqcheck proves the two equal, whatever the row expects.
set -euo pipefail
trap 'exit 2' ERR

[ $# -ge 1 ] || { echo "usage: tools/eqcheck/mutant.sh NAME [WORK]"; exit 2; }
name=$1
root=$(pwd)
table=$root/tests/cases/equivalent_mutants.tsv
work=$(realpath -m "${2:-$root/build/equiv-mutants/$name}")
lib_dir=$(realpath "$root/${LIB_DIR:-build/lib/asap7}")
macro_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
start=$(date +%s)

# Lay out two copies of the RTL, with the listed memories as arrays in both and the mutant in the
# second
echo "Preparing the equivalence check of mutant $name in $work"
rm -rf "$work"
mkdir -p "$work/golden" "$work/mutant" "$work/check/in"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/router.json)
cp $files "$work/golden/"
cp $files "$work/mutant/"
python3 "$root/tools/eqcheck/apply_mutant.py" "$table" "$name" "$work/golden" --arrays
python3 "$root/tools/eqcheck/apply_mutant.py" "$table" "$name" "$work/mutant" --arrays --mutant
expected=$(awk -F'\t' -v name="$name" '$1 == name { print $2 }' "$table")

# Write each memory array with the read behaviour of the macro's simulation model
for module in fakeregfile_128x64_array fakeregfile_64x64_array fakeram7_256x34_array; do
    sed -n "/^module $module /,/^endmodule/p" "$root/tools/eqcheck/arrays.sv" > "$work/golden/$module.sv"
    [ -s "$work/golden/$module.sv" ] || { echo "FAIL: no model $module"; exit 2; }
done
cp "$work"/golden/*_array.sv "$work/mutant/"

libs=()
names=()
for lib in "$lib_dir"/*.lib "$macro_dir"/fakeregfile_128x64.lib "$macro_dir"/fakeregfile_64x64.lib \
        "$macro_dir"/fakeram7_256x34.lib; do
    libs+=(--lib "$lib")
    names+=("'$lib'")
done

# Write the reference of the RTL and synthesize the mutant
gatesyn ref --top router --threads 4 "${libs[@]}" -o "$work/check/in/ref.v" "$work"/golden/*.sv \
    > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    echo "FAIL: no reference of the RTL"
    exit 2
}
gatesyn --top router --threads 4 "${libs[@]}" --dont-use 'ICG*' --dont-use 'SDF*' --dont-use 'DHL*' \
    --dont-use 'DLL*' --registers keep --same-polarity --mem-max-bits 16384 --stages "$work/check/in/stages" \
    -o "$work/check/in/net.v" "$work"/mutant/*.sv > "$work/synth.log" 2>&1 || {
    tail -20 "$work/synth.log"
    echo "FAIL: the mutant did not synthesize"
    exit 2
}

# Fill the job with the design's clocks and resets
clocks=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
print(", ".join(repr(clock["port"]) for clock in design["clocks"]))' designs/router.json)
resets=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
resets = [design["reset"]] + design.get("more_resets", [])
print(", ".join("%s: %d" % (reset["port"], reset["active"] != "low") for reset in resets))' designs/router.json)
list=$(IFS=,; echo "${names[*]}")
cat > "$work/check/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'router'
verilog_design2_top: 'router'
liberty_files: [$list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [$clocks]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
reset: {$resets}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: ${EQUIV_MUTANT_WALL:-3600}
threads: 4
EOF

# Prove; only exit 0 passes. Exit 1 means that a difference was found, exit 2 that there is no
# answer or the job was refused.
echo "Running the equivalence check of mutant $name (expected $expected)"
cd "$work/check"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
grep Verdict equiv.log | cut -c1-400 || true
case $status in
    0)
        echo "PASS: mutant $name equals the RTL"
        ;;
    1)
        echo "FAIL: mutant $name differs from the RTL"
        exit 1
        ;;
    *)
        tail -8 equiv.log
        echo "FAIL: mutant $name is not proved equal to the RTL (no answer)"
        exit 2
        ;;
esac
