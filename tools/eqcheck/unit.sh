#!/usr/bin/env bash
# Equivalence of two views of one unit: a step of a mutant's proof taken unit by unit
#
# tools/eqcheck/unit.sh NAME [WORK]
# NAME is a row of tests/cases/equivalent_units.tsv. The golden top and the candidate top are
# modules of the listed RTL files and of tests/formal/masked_views.sv. Where the row names a mutant
# of tests/cases/equivalent_mutants.tsv, it is applied to the candidate, and the memories that its
# row lists are written as arrays in both designs; the golden top then stands for the instance
# path given in the row. Other memories stay black boxes compared at their pins. Both designs
# start in reset. Exit 0 only when eqcheck proves the two equal, 1 when it finds a difference, 2
# otherwise.
set -euo pipefail
trap 'exit 2' ERR

[ $# -ge 1 ] || { echo "usage: tools/eqcheck/unit.sh NAME [WORK]"; exit 2; }
name=$1
root=$(pwd)
table=$root/tests/cases/equivalent_units.tsv
mutants=$root/tests/cases/equivalent_mutants.tsv
views=$root/tests/formal/masked_views.sv
work=$(realpath -m "${2:-$root/build/equiv-units/$name}")
lib_dir=$(realpath "$root/${LIB_DIR:-build/lib/asap7}")
macro_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
start=$(date +%s)

row=$(awk -F'\t' -v name="$name" '!/^#/ && $1 == name' "$table")
[ -n "$row" ] || { echo "FAIL: no row $name in $table"; exit 2; }
IFS=$'\t' read -r _ expected golden_top candidate_top mutant within files clock reset <<< "$row"
for field in "$expected" "$golden_top" "$candidate_top" "$mutant" "$within" "$files" "$clock" "$reset"; do
    [ -n "$field" ] || { echo "FAIL: row $name needs nine fields separated by tabs"; exit 2; }
done

echo "Preparing the equivalence check of $name ($golden_top against $candidate_top) in $work"
rm -rf "$work"
mkdir -p "$work/golden" "$work/candidate" "$work/check/in"
for file in ${files//,/ }; do
    cp "$root/rtl/$file.sv" "$work/golden/"
    cp "$root/rtl/$file.sv" "$work/candidate/"
done
cp "$views" "$work/golden/"
cp "$views" "$work/candidate/"
if [ "$mutant" != "-" ]; then
    python3 "$root/tools/eqcheck/apply_mutant.py" "$mutants" "$mutant" "$work/golden" --arrays \
        --top "$golden_top" --strip "$within"
    python3 "$root/tools/eqcheck/apply_mutant.py" "$mutants" "$mutant" "$work/candidate" --arrays --mutant \
        --top "$candidate_top" --strip "$within"
    # The arrays take the read behaviour of the macros' simulation models, as in mutant.sh
    sed -n "/^module fakeregfile_128x64_array /,/^endmodule/p" "$root/tools/eqcheck/arrays.sv" \
        > "$work/golden/fakeregfile_128x64_array.sv"
    [ -s "$work/golden/fakeregfile_128x64_array.sv" ] || { echo "FAIL: no array model"; exit 2; }
    cp "$work/golden/fakeregfile_128x64_array.sv" "$work/candidate/"
fi

libs=()
names=()
for lib in "$lib_dir"/*.lib "$macro_dir"/fakeregfile_128x64.lib "$macro_dir"/fakeregfile_64x64.lib \
        "$macro_dir"/fakeram7_256x34.lib; do
    libs+=(--lib "$lib")
    names+=("'$lib'")
done
[ ${#libs[@]} -gt 8 ] || { echo "FAIL: no cell libraries in $lib_dir"; exit 2; }

# Write the reference of the golden view and synthesize the candidate view
gatesyn ref --top "$golden_top" --threads 4 "${libs[@]}" -o "$work/check/in/ref.v" "$work"/golden/*.sv \
    > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    echo "FAIL: no reference of $golden_top"
    exit 2
}
gatesyn --top "$candidate_top" --threads 4 "${libs[@]}" --dont-use 'ICG*' --dont-use 'SDF*' --dont-use 'DHL*' \
    --dont-use 'DLL*' --registers keep --same-polarity --mem-max-bits 16384 --stages "$work/check/in/stages" \
    -o "$work/check/in/net.v" "$work"/candidate/*.sv > "$work/synth.log" 2>&1 || {
    tail -20 "$work/synth.log"
    echo "FAIL: $candidate_top did not synthesize"
    exit 2
}

list=$(IFS=,; echo "${names[*]}")
cat > "$work/check/job.yaml" <<EOJ
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$golden_top'
verilog_design2_top: '$candidate_top'
liberty_files: [$list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['$clock']
reset: {$reset: 0}
reset_cycles: 4
hints: ['in/stages']
budget_wall_s: ${EQUIV_UNIT_WALL:-3600}
budget_rss_gb: ${EQUIV_UNIT_RSS_GB:-8}
threads: ${EQUIV_UNIT_THREADS:-4}
EOJ

echo "Running the equivalence check of $name (expected $expected)"
cd "$work/check"
status=0
eqcheck --config job.yaml > equiv.log 2>&1 || status=$?
echo "eqcheck exit $status after $(( $(date +%s) - start )) s"
grep Verdict equiv.log | cut -c1-400 || true
case $status in
    0)
        echo "PASS: $golden_top and $candidate_top of $name are equal"
        ;;
    1)
        echo "FAIL: $golden_top and $candidate_top of $name differ"
        exit 1
        ;;
    *)
        tail -8 equiv.log
        echo "FAIL: $name is not proved equal (no answer)"
        exit 2
        ;;
esac
