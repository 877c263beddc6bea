#!/bin/bash
# builds and runs the psf_eval testbench for each lane count; CORRUPT=n flips expected word n
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/psf_eval
mkdir -p "$out"

generate=(python3 "$root/tests/unit/gen_psf_vectors.py" "$out/vectors.hex")
if [ -n "${CORRUPT:-}" ]; then
  generate+=(--corrupt "$CORRUPT")
fi
if ! "${generate[@]}" > "$out/gen.log" 2>&1; then
  echo "FAIL psf_eval: vector generation failed, see $out/gen.log"
  exit 1
fi
expected_passes=$(sed -n 's/^\([0-9]*\) passes.*/\1/p' "$out/gen.log")
if [ -z "$expected_passes" ]; then
  echo "FAIL psf_eval: no pass count in $out/gen.log"
  exit 1
fi

sources=(
  "$root/rtl/fp_pkg.sv"
  "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv"
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv"
  "$root/tests/models/fakeram_256x64.sv"
  "$root/rtl/sram_256x64.sv"
  "$root/rtl/fp_add.sv"
  "$root/rtl/fp_mul.sv"
  "$root/rtl/rcp_log.sv"
  "$root/rtl/psf_gated_reg.sv"
  "$root/rtl/psf_factor.sv"
  "$root/rtl/psf_pixel.sv"
  "$root/rtl/psf_eval.sv"
  "$root/tests/unit/psf_eval_tb.sv"
)

failures=0
for lanes in ${LANES_LIST:-4 3 5 6}; do
  build=$out/obj_lanes$lanes
  if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps --top-module psf_eval_tb -GLANES="$lanes" \
       -Mdir "$build" -o sim "${sources[@]}" > "$out/build_lanes$lanes.log" 2>&1; then
    echo "FAIL psf_eval lanes $lanes: build failed, see $out/build_lanes$lanes.log"
    failures=$((failures + 1))
    continue
  fi
  "$build/sim" +vectors="$out/vectors.hex" > "$out/sim_lanes$lanes.log" 2>&1
  status=$?
  summary=$(grep '^SUMMARY' "$out/sim_lanes$lanes.log" | tail -1)
  mismatches=$(echo "$summary" | sed -n 's/.* mismatches \([0-9]*\).*/\1/p')
  passes=$(echo "$summary" | sed -n 's/.* passes \([0-9]*\).*/\1/p')
  vectors=$(echo "$summary" | sed -n 's/.* vectors \([0-9]*\).*/\1/p')
  if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "$mismatches" != 0 ] || [ "$passes" != "$expected_passes" ] \
     || [ "$vectors" -lt $((81 * expected_passes)) ]; then
    echo "FAIL psf_eval lanes $lanes: ${summary:-no summary} (exit $status), see $out/sim_lanes$lanes.log"
    failures=$((failures + 1))
    continue
  fi
  echo "PASS ${summary#SUMMARY }"
  grep '^FIGURE' "$out/sim_lanes$lanes.log"
done

if [ $failures -ne 0 ]; then
  exit 1
fi
