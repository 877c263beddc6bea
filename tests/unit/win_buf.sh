#!/bin/bash
# CORRUPT=n flips the expectation of window n, which must fail
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/win_buf
mkdir -p "$out"

corrupt=()
if [ -n "${CORRUPT:-}" ]; then
  corrupt=(--corrupt "$CORRUPT")
fi
python3 "$root/tests/unit/win_buf_gen.py" "$out" --seed "${SEED:-1}" "${corrupt[@]}"

verilator --binary --timing -j 4 -Wno-fatal --top-module win_buf_tb --Mdir "$out/obj" -o sim \
  "$root/tests/unit/win_buf_tb.sv" "$root/rtl/win_buf.sv" "$root/rtl/sram_256x64.sv" "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv" \
  "$root/tests/models/fakeram_256x64.sv" "$root/tests/models/ICGx1_ASAP7_75t_L.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL win_buf: build"; exit 1; }

(cd "$out" && ./obj/sim) > "$out/sim.log" 2>&1 || true
grep -E "^(MISMATCH|win_buf:|PASS|FAIL)" "$out/sim.log" | tail -22
if ! grep -q "^PASS$" "$out/sim.log" || grep -q "^FAIL" "$out/sim.log"; then
  echo "FAIL win_buf"
  exit 1
fi
