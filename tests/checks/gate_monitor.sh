#!/bin/bash
# usage: tests/checks/gate_monitor.sh [RTL_PATCH] [PLUSARGS..]   (default: every run of the design file's bench)
# The top-level testbench on the RTL, built by Verilator with the gate monitor. A patch, with paths as in
# the repository, is applied to a copy of the RTL and never to rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${GATE_OUT:-$root/build/gate_monitor}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

source scripts/rtl_sources.sh
if [ $# -gt 0 ] && [[ "$1" != +* ]]; then
  rtl_sources "gate monitor" "$out" "$1" || exit 1
  shift
else
  rtl_sources "gate monitor" "$out" || exit 1
fi
design_file=${DESIGN_FILE:-design.json}
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design_file") \
  || { echo "FAIL gate monitor: no core period in $design_file"; exit 1; }
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_file")
runs=("$*")
if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design_file")
fi
test ${#runs[@]} -gt 0 || { echo "FAIL gate monitor: no bench runs"; exit 1; }

# The testbench top may not hold the monitor yet, so a copy of it gets the instance.
for index in "${!bench[@]}"; do
  if [ "${bench[$index]}" = tb/fennel_lfe_tb.sv ] && ! grep -q "tb_gate_monitor" tb/fennel_lfe_tb.sv; then
    sed '/^  tb_case_store u_case ();$/a\  tb_gate_monitor u_gate_monitor ();' tb/fennel_lfe_tb.sv > "$out/fennel_lfe_tb.sv"
    grep -q "tb_gate_monitor" "$out/fennel_lfe_tb.sv" || { echo "FAIL gate monitor: no place for the instance"; exit 1; }
    bench[$index]=$out/fennel_lfe_tb.sv
  fi
done
if ! printf '%s\n' "${bench[@]}" | grep -q "tb_gate_monitor.sv"; then
  bench+=(tb/tb_gate_monitor.sv)
fi
for file in "${sources[@]}" "${bench[@]}"; do
  test -f "$file" || { echo "FAIL gate monitor: $file is missing"; exit 1; }
done

# build and run
if ! timeout 1800 verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module fennel_lfe_tb -Itb \
     --Mdir "$out/obj" -o bench tests/models/*.sv "${sources[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "FAIL gate monitor: the bench does not build, see $out/build.log"
  exit 1
fi
for run in "${runs[@]}"; do
  read -ra plusargs <<< "$run"
  name=$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_')
  log=$out/run_$name.log
  status=0
  timeout 1800 "$out/obj/bench" "${plusargs[@]}" +period_ns=$period_ns +verilator+rand+reset+2 +verilator+seed+1 \
    > "$log" 2>&1 || status=$?
  if [ "$status" -ne 0 ] || ! grep -q "^BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "log in $log"
    echo "FAIL gate monitor: $(grep -m1 "^BENCH FAIL" "$log" || echo "$run: exit $status, no BENCH PASS")"
    exit 1
  fi
  echo "PASS gate monitor $run"
done
