#!/bin/bash
# tools/layout_equivalence.sh GOLDEN NETLIST WORK_DIR: proves two layouts of the design equal in function, with
# their scan inputs and outputs tied low, so that the order of the chains plays no part.
set -euo pipefail

golden=$(realpath "$1")
netlist=$(realpath "$2")
work=$(mkdir -p "$3" && realpath "$3")
root=$(pwd)

rm -rf "$work/in" "$work/eqcheck.log" "$work/report.json"
mkdir -p "$work/in"
python3 "$root/scripts/scan_cut.py" "$golden" "$work/in/golden.v"
python3 "$root/scripts/scan_cut.py" "$netlist" "$work/in/net.v"

names=()
for library in $SLOW_LIBS $MACRO_LIBS; do
    plain="$work/in/$(basename "${library%.gz}")"
    case "$library" in
        *.gz) gzip -dc "$library" > "$plain" ;;
        *) cp "$library" "$plain" ;;
    esac
    names+=("'in/$(basename "$plain")'")
done

# The checker runs in its own folder with its inputs one folder below.
{
    echo "input_paths: [in/golden.v, in/net.v]"
    echo "mode: settled"
    echo "verilog_design1_top: $DESIGN"
    echo "verilog_design2_top: $DESIGN"
    echo "liberty_files: [$(IFS=,; echo "${names[*]}")]"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['$TAP_CELL']"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQUIVALENCE_BUDGET:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
} > "$work/job.yaml"

status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
grep -m1 "Verdict:" "$work/run.log" || true
if [ "$status" -ne 0 ]; then
    grep -m3 "diagnosis: suspect" "$work/run.log" || true
    echo "FAIL layout equivalence: $(basename "$netlist") against $(basename "$golden"), exit $status, see $work/run.log"
    exit 1
fi
echo "PASS layout equivalence: $(basename "$netlist") against $(basename "$golden")"
