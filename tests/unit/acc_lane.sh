#!/bin/bash
# usage: tests/unit/acc_lane.sh   (CORRUPT=n flips expected sum n, which must fail)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/acc_lane
mkdir -p "$out"

generate=(python3 "$root/tests/unit/acc_lane_gen.py" "$out/vectors.txt")
if [ -n "${CORRUPT:-}" ]; then
  generate+=(--corrupt "$CORRUPT")
fi
if ! count=$("${generate[@]}" 2> "$out/gen.log"); then
  echo "FAIL acc_lane: vector generation failed, see $out/gen.log"
  exit 1
fi

sources=(
  "$root/rtl/fp_pkg.sv"
  "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv"
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv"
  "$root/tests/models/fakeregfile_32x46.sv"
  "$root/rtl/rf_32x46.sv"
  "$root/rtl/fp_mul.sv"
  "$root/rtl/fp_add.sv"
  "$root/rtl/acc_lane.sv"
  "$root/tests/unit/acc_lane_tb.sv"
)

failures=0
for lanes in 4 3 5 6; do
  name=lanes$lanes
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module acc_lane_tb -GLANES=$lanes \
       -Mdir "$out/obj_$name" -o sim "${sources[@]}" > "$out/$name.build.log" 2>&1; then
    echo "FAIL acc_lane LANES=$lanes: build failed, see $out/$name.build.log"
    failures=$((failures + 1))
    continue
  fi
  "$out/obj_$name/sim" +vectors="$out/vectors.txt" > "$out/$name.sim.log" 2>&1
  status=$?
  summary=$(grep '^SUMMARY' "$out/$name.sim.log" | tail -1)
  vectors=$(echo "$summary" | sed -n 's/.* vectors \([0-9]*\).*/\1/p')
  mismatches=$(echo "$summary" | sed -n 's/.* mismatches \([0-9]*\).*/\1/p')
  if [ -z "$summary" ] || [ $status -ne 0 ] || [ "$mismatches" != 0 ] || [ "$vectors" != "$count" ]; then
    echo "FAIL acc_lane LANES=$lanes: ${summary:-no summary} of $count generated (exit $status), see $out/$name.sim.log"
    failures=$((failures + 1))
    continue
  fi
  echo "PASS acc_lane LANES=$lanes: $vectors sums, $(grep '^FIGURE' "$out/$name.sim.log" | sed 's/^FIGURE //')"
done

if [ $failures -ne 0 ]; then
  exit 1
fi
