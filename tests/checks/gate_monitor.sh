#!/bin/bash
# usage: [DESIGN_FILE=F] [BENCH_TOP=F] [CASE_DIR=D] tests/checks/gate_monitor.sh [RTL_PATCH] [PLUSARGS..]
# The top-level testbench of the design file (default design.json) on its RTL, built by Verilator with the
# gate monitor, for every run of the bench unless runs are given. A patch, with paths as in the repository,
# is applied to a copy of the RTL and never to the RTL itself.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${GATE_OUT:-$root/build/gate_monitor}
design_file=${DESIGN_FILE:-design.json}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

source scripts/rtl_sources.sh
if [ $# -gt 0 ] && [[ "$1" != +* ]]; then
  rtl_sources "gate monitor" "$out" "$design_file" "$1" || exit 1
  shift
else
  rtl_sources "gate monitor" "$out" "$design_file" || exit 1
fi

# The bench top gets the monitor's instance in a copy, and the monitor comes from the bench's own folder.
inputs=$(python3 scripts/bench_inputs.py --design "$design_file" --place tb_gate_monitor u_gate_monitor \
  "$out/bench_top.sv") || { echo "FAIL gate monitor: $inputs"; exit 1; }
eval "$inputs"
echo "gate monitor: $design_file, bench top $bench_top (instance $placement), cases $cases"
if [ $# -gt 0 ]; then
  runs=("$*")
fi
test ${#runs[@]} -gt 0 || { echo "FAIL gate monitor: no bench runs"; exit 1; }
if ! printf '%s\n' "${bench[@]}" | grep -q "tb_gate_monitor.sv"; then
  bench+=("$bench_folder/tb_gate_monitor.sv")
fi
for file in "${sources[@]}" "${bench[@]}"; do
  test -f "$file" || { echo "FAIL gate monitor: $file is missing"; exit 1; }
done

# build and run
if ! timeout 1800 verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module fennel_lfe_tb \
     -I"$bench_folder" --Mdir "$out/obj" -o bench tests/models/*.sv "${sources[@]}" "${bench[@]}" \
     > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL gate monitor: the bench does not build, see $out/build.log"
  exit 1
fi

# The case folder comes first because the bench takes the first of two equal plusargs. A run passes only
# when the monitor reports the enables it checked, which shows that it was bound.
for run in "${runs[@]}"; do
  read -ra plusargs <<< "$run"
  name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
  log=$out/run_$name.log
  status=0
  timeout 1800 "$out/obj/bench" +cases="$cases" "${plusargs[@]}" +period_ns=$period_ns +verilator+rand+reset+2 \
    +verilator+seed+1 > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "log in $log"
    echo "FAIL gate monitor: $(grep -m1 "^BENCH FAIL" "$log" || echo "$run: exit $status, no BENCH PASS")"
    exit 1
  fi
  checked=$(sed -n 's/^gate monitor: \([0-9]*\) asserted enables and register loads, each with its clock$/\1/p' "$log")
  if [ -z "$checked" ] || [ "$checked" -eq 0 ]; then
    echo "log in $log"
    echo "FAIL gate monitor: $run: the monitor reported no checked enable, so it is not bound into $bench_top"
    exit 1
  fi
  echo "PASS gate monitor $run ($checked enables and loads)"
done
