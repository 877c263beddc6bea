#!/bin/bash
# usage: tests/unit/solver.sh   CORRUPT=n flips an expected bit of case n, which must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/solver
mkdir -p "$out"

sources=(
  "$root/rtl/fp_pkg.sv"
  "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv"
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv"
  "$root/rtl/fp_mul.sv"
  "$root/rtl/fp_add.sv"
  "$root/rtl/fp_divsqrt.sv"
  "$root/rtl/sram_128x64.sv"
  "$root/tests/models/fakeram7_128x64.sv"
  "$root/rtl/solver_readout.sv"
  "$root/rtl/solver_sequencer.sv"
  "$root/rtl/solver.sv"
  "$root/tests/unit/solver_tb.sv"
)

generate=(python3 "$root/tests/unit/gen_solver_vectors.py" "$out/solver.vec")
if [ -n "${CORRUPT:-}" ]; then
  generate+=(--corrupt "$CORRUPT")
fi
if ! count=$("${generate[@]}" 2> "$out/gen.log"); then
  echo "FAIL solver: vector generation failed, see $out/gen.log"
  exit 1
fi

failures=0
for lanes in 4 5; do
  name=lanes$lanes
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module solver_tb -GLANES=$lanes \
       -Mdir "$out/obj_$name" -o sim "${sources[@]}" > "$out/$name.build.log" 2>&1; then
    echo "FAIL solver $name: build failed, see $out/$name.build.log"
    failures=$((failures + 1))
    continue
  fi
  "$out/obj_$name/sim" +vectors="$out/solver.vec" > "$out/$name.sim.log" 2>&1
  status=$?
  summary=$(grep '^SUMMARY' "$out/$name.sim.log" | tail -1)
  vectors=$(echo "$summary" | sed -n 's/.* vectors \([0-9]*\).*/\1/p')
  mismatches=$(echo "$summary" | sed -n 's/.* mismatches \([0-9]*\).*/\1/p')
  if [ -z "$summary" ] || [ "$status" -ne 0 ] || [ "$mismatches" != 0 ] || [ "$vectors" != "$count" ]; then
    echo "FAIL solver $name: ${summary:-no summary} of $count generated (exit $status), see $out/$name.sim.log"
    failures=$((failures + 1))
    continue
  fi
  figures=$(grep '^FIGURE' "$out/$name.sim.log" | sed 's/^FIGURE solver_cycles_//' | tr '\n' ' ')
  echo "PASS solver $name: $vectors solves, cycles $figures"
done

if [ $failures -ne 0 ]; then
  exit 1
fi
