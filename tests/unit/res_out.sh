#!/bin/bash
# CORRUPT=n flips the bit of expected beat n, which must fail
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/res_out
mkdir -p "$out"

corrupt=()
if [ -n "${CORRUPT:-}" ]; then
  corrupt=(--corrupt "$CORRUPT")
fi
python3 "$root/tests/unit/res_out_gen.py" "$out" --seed "${SEED:-1}" "${corrupt[@]}"

verilator --binary --timing -j 4 -Wno-fatal --top-module res_out_tb --Mdir "$out/obj" -o sim \
  "$root/tests/unit/res_out_tb.sv" "$root/rtl/res_out.sv" "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL res_out: build"; exit 1; }

(cd "$out" && ./obj/sim) > "$out/sim.log" 2>&1 || true
grep -E "^(MISMATCH|res_out:|PASS|FAIL)" "$out/sim.log" | tail -22
if ! grep -q "^PASS$" "$out/sim.log" || grep -q "^FAIL" "$out/sim.log"; then
  echo "FAIL res_out"
  exit 1
fi
