#!/bin/bash
# tools/equivalence.sh NETLIST WORK_DIR [REVISION]: proves a netlist equal to the RTL of design.json, or to
# the RTL of an earlier revision of the project when one is named
set -euo pipefail

netlist=$1
work=$(mkdir -p "$2" && realpath "$2")
revision=${3:-}
stages=$(realpath "$BUILD_DIR/synth/stages")

rm -rf "$work/in"
mkdir -p "$work/in"

# reference sources
source_root=.
if [ -n "$revision" ]; then
    source_root="$work/in/reference"
    mkdir -p "$source_root"
    git archive "$revision" design.json rtl | tar -x -C "$source_root"
fi
mapfile -t sources < <(cd "$source_root" && python3 -c 'import json, os; print("\n".join(os.path.realpath(name) for name in json.load(open("design.json"))["files"]))')
if [ ${#sources[@]} -eq 0 ]; then
    echo "equivalence: design.json lists no files" >&2
    exit 1
fi

cp "$netlist" "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

libraries=()
for library in $SLOW_LIBS $MACRO_LIBS; do
    plain="$work/in/$(basename "${library%.gz}")"
    case "$library" in
        *.gz) gzip -dc "$library" > "$plain" ;;
        *) cp "$library" "$plain" ;;
    esac
    libraries+=("$plain")
done
lib_words=()
for library in "${libraries[@]}"; do
    lib_words+=(--lib "$library")
done

# reference
gatesyn ref --top "$DESIGN" "${lib_words[@]}" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" "${sources[@]}" 2> "$work/ref.log"

# job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: $DESIGN"
    echo "verilog_design2_top: $DESIGN"
    echo "liberty_files: [$(printf "'in/%s', " "${libraries[@]##*/}" | sed 's/, $//')]"
    echo "mode: replace"
    # an x of the reference may take any value only where the findings show that the text leaves one open
    if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
        echo "golden_x: dont_care"
    else
        echo "golden_x: free"
    fi
    echo "coarse_cells: true"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['$TAP_CELL']"
    echo "hints: [in/stages]"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQUIVALENCE_BUDGET:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
