#!/bin/bash
# tools/layout_equivalence.sh GOLDEN NETLIST WORK_DIR: proves two layouts of the design equal in function, with
# their scan inputs and outputs tied low, so that the order of the chains plays no part.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -ne 3 ]; then
    echo "FAIL layout equivalence: expected GOLDEN NETLIST WORK_DIR, got $# arguments"
    exit 1
fi
for file in "$1" "$2"; do
    test -s "$file" || { echo "FAIL layout equivalence: no netlist $file"; exit 1; }
done
golden=$(realpath "$1")
netlist=$(realpath "$2")
work=$(mkdir -p "$3" && realpath "$3")

rm -rf "$work/cut" "$work/job"
mkdir -p "$work/cut"
python3 "$root/scripts/scan_cut.py" "$golden" "$work/cut/golden.v" \
    && python3 "$root/scripts/scan_cut.py" "$netlist" "$work/cut/net.v" \
    || { echo "FAIL layout equivalence: the scan ports of a netlist cannot be tied low"; exit 1; }

source "$root/tools/equivalence_job.sh"
unpack_libraries "$work/cut"
status=0
prove_netlists "$work/job" "$work/cut/golden.v" "$work/cut/net.v" > "$work/run.log" 2>&1 || status=$?
grep -m1 "Verdict:" "$work/run.log" || true
if [ "$status" -ne 0 ]; then
    grep -m3 "diagnosis: suspect" "$work/run.log" || true
    echo "FAIL layout equivalence: $(basename "$netlist") against $(basename "$golden"), exit $status, see $work/run.log"
    exit 1
fi
echo "PASS layout equivalence: $(basename "$netlist") against $(basename "$golden")"
