#!/bin/bash
# usage: tests/unit/fit_seq.sh   (CORRUPT=n flips the background of window n's record, which must fail)
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/fit_seq
mkdir -p "$out"

generate=(python3 "$root/tests/unit/fit_seq_gen.py" "$out/script.txt")
if [ -n "${CORRUPT:-}" ]; then
  generate+=(--corrupt "$CORRUPT")
fi
if ! count=$("${generate[@]}" 2> "$out/gen.log"); then
  echo "FAIL fit_seq: script generation failed, see $out/gen.log"
  exit 1
fi

sources=(
  "$root/rtl/fp_pkg.sv"
  "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv"
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv"
  "$root/rtl/fp_mul.sv"
  "$root/rtl/fp_add.sv"
  "$root/rtl/fit_seq.sv"
  "$root/tests/unit/fit_seq_tb.sv"
)

if ! verilator --binary --timing -j 4 -Wno-fatal --top-module fit_seq_tb -Mdir "$out/obj" -o sim \
     "${sources[@]}" > "$out/build.log" 2>&1; then
  echo "FAIL fit_seq: build failed, see $out/build.log"
  exit 1
fi

"$out/obj/sim" +script="$out/script.txt" > "$out/sim.log" 2>&1
status=$?
summary=$(grep '^SUMMARY' "$out/sim.log" | tail -1)
vectors=$(echo "$summary" | sed -n 's/.* vectors \([0-9]*\).*/\1/p')
mismatches=$(echo "$summary" | sed -n 's/.* mismatches \([0-9]*\).*/\1/p')
if [ -z "$summary" ] || [ $status -ne 0 ] || [ "$mismatches" != 0 ] || [ "$vectors" != "$count" ]; then
  echo "FAIL fit_seq: ${summary:-no summary} of $count generated (exit $status), see $out/sim.log"
  exit 1
fi
echo "PASS fit_seq: $vectors windows, $(cat "$out/gen.log"), $(grep '^FIGURE' "$out/sim.log" | sed 's/^FIGURE //')"
