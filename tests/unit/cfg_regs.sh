#!/bin/bash
# CORRUPT=n flips the read data of clean read n, which must fail
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/cfg_regs
mkdir -p "$out"

corrupt=()
if [ -n "${CORRUPT:-}" ]; then
  corrupt=(--corrupt "$CORRUPT")
fi
python3 "$root/tests/unit/cfg_regs_gen.py" "$out" --seed "${SEED:-1}" "${corrupt[@]}"

verilator --binary --timing -j 4 -Wno-fatal --top-module cfg_regs_tb --Mdir "$out/obj" -o sim \
  "$root/tests/unit/cfg_regs_tb.sv" "$root/rtl/cfg_regs.sv" "$root/rtl/sync_handshake.sv" "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL cfg_regs: build"; exit 1; }

(cd "$out" && ./obj/sim) > "$out/sim.log" 2>&1 || true
grep -E "^(MISMATCH|cfg_regs:|phase|core reset|ring reset|PASS|FAIL)" "$out/sim.log" | tail -30
if ! grep -q "^PASS$" "$out/sim.log" || grep -q "^FAIL" "$out/sim.log"; then
  echo "FAIL cfg_regs"
  exit 1
fi
