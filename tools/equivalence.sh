#!/bin/bash
# tools/equivalence.sh NETLIST WORK_DIR [REVISION]: proves a netlist equal to the RTL of the design file
# (DESIGN_FILE, default design.json), with the stages of BUILD_DIR's synthesis as hints, or those of the folder
# HINT_STAGES (release 1.4's stages with the metal-only change added, for a netlist built from them). With a
# revision, the RTL of that revision is synthesized again, proved equal to its own netlist, and that netlist
# is proved equal to NETLIST.
set -euo pipefail

netlist=$(realpath "$1")
work=$(mkdir -p "$2" && realpath "$2")
revision=${3:-}
root=$(pwd)
design_file=${DESIGN_FILE:-design.json}

rm -rf "$work/in" "$work/reference"
mkdir -p "$work/in"

source "$root/tools/equivalence_job.sh"
unpack_libraries "$work/in"
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done

# netlist against the RTL of SOURCE_ROOT, with the stages of its synthesis as hints
prove_rtl() {
    local job=$1 source_root=$2 candidate=$3 stages=$4 design=$5
    mkdir -p "$job/in"
    cp "${libraries[@]}" "$job/in/"
    cp "$candidate" "$job/in/net.v"
    cp -r "$stages" "$job/in/stages"
    mapfile -t sources < <(cd "$source_root" && python3 -c 'import json, os, sys; print("\n".join(os.path.realpath(name) for name in json.load(open(sys.argv[1]))["files"]))' "$design")
    if [ ${#sources[@]} -eq 0 ]; then
        echo "equivalence: $design lists no files" >&2
        return 1
    fi
    gatesyn ref --top "$DESIGN" "${lib_words[@]}" --findings "$job/in/findings.txt" \
        -o "$job/in/ref.v" "${sources[@]}" 2> "$job/ref.log"
    {
        echo "input_paths:"
        echo "  - ['in/ref.v', 'in/ref.v.boxes']"
        echo "  - ['in/net.v', 'in/ref.v.boxes']"
        echo "mode: replace"
        # an x of the reference may take any value only where the findings show that the text leaves one open
        if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$job/in/findings.txt"; then
            echo "golden_x: dont_care"
        else
            echo "golden_x: free"
        fi
        echo "coarse_cells: true"
        echo "hints: [in/stages]"
        job_common
    } > "$job/job.yaml"
    (cd "$job" && eqcheck --config job.yaml)
}

if [ -z "$revision" ]; then
    rm -rf "$work/rtl"
    stages=${HINT_STAGES:-$BUILD_DIR/synth/stages}
    test -f "$stages/ladder.txt" || { echo "equivalence: no stages in $stages" >&2; exit 1; }
    prove_rtl "$work/rtl" "$root" "$netlist" "$(realpath "$stages")" "$design_file"
    exit 0
fi

# earlier revision: its RTL, synthesized by the same script, then its netlist against this one
mkdir -p "$work/reference/source" "$work/reference/synth"
git archive "$revision" design.json rtl constraints | tar -x -C "$work/reference/source"
(
    cd "$work/reference/source"
    mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    gatesyn --run-record "$work/reference/synth/run.json" "$root/tools/synth.tcl" "$work/reference/synth" \
        constraints/func.sdc "${files[@]}" 2> "$work/reference/synth/synth.log"
)
test -s "$work/reference/synth/synth.v"
prove_rtl "$work/reference/rtl" "$work/reference/source" "$work/reference/synth/synth.v" "$work/reference/synth/stages" design.json
prove_netlists "$work/reference/netlists" "$work/reference/synth/synth.v" "$netlist"
