#!/bin/bash
# usage: tests/unit/solver_sequences.sh   CORRUPT=n flips an expected bit of solve C of scenario n, which must fail
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/solver_sequences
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
  "$root/tests/unit/solver_sequences_tb.sv"
)

generate=(python3 "$root/tests/unit/solver_sequences_gen.py" "$out/sequences.vec")
if [ -n "${CORRUPT:-}" ]; then
  generate+=(--corrupt "$CORRUPT")
fi
if ! scenarios=$("${generate[@]}" 2> "$out/gen.log"); then
  echo "FAIL solver_sequences: vector generation failed, see $out/gen.log"
  exit 1
fi

failures=0
for lanes in 4 5; do
  name=lanes$lanes
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module solver_sequences_tb -GLANES=$lanes \
       -Mdir "$out/obj_$name" -o sim "${sources[@]}" > "$out/$name.build.log" 2>&1; then
    echo "FAIL solver_sequences $name: build failed, see $out/$name.build.log"
    failures=$((failures + 1))
    continue
  fi
  "$out/obj_$name/sim" +vectors="$out/sequences.vec" > "$out/$name.sim.log" 2>&1
  status=$?
  summary=$(grep '^SUMMARY' "$out/$name.sim.log" | tail -1)
  ran=$(echo "$summary" | sed -n 's/.* scenarios \([0-9]*\).*/\1/p')
  solves=$(echo "$summary" | sed -n 's/.* solves \([0-9]*\).*/\1/p')
  restarts=$(echo "$summary" | sed -n 's/.* restarts \([0-9]*\).*/\1/p')
  mismatches=$(echo "$summary" | sed -n 's/.* mismatches \([0-9]*\).*/\1/p')
  if [ -z "$summary" ] || [ "$status" -ne 0 ] || [ "$mismatches" != 0 ] || [ "$ran" != "$scenarios" ] \
     || [ "${restarts:-0}" -lt $((100 * scenarios)) ]; then
    echo "FAIL solver_sequences $name: ${summary:-no summary} of $scenarios scenarios (exit $status)," \
         "see $out/$name.sim.log"
    failures=$((failures + 1))
    continue
  fi
  idle=$(echo "$summary" | sed -n 's/.* idle \([0-9]*\).*/\1/p')
  echo "PASS solver_sequences $name: $restarts restarts, $solves solves, $idle idle cycles checked"
done

if [ $failures -ne 0 ]; then
  exit 1
fi
