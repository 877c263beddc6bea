#!/bin/bash
# CORRUPT=n flips the expected output byte at or after cycle n, which must fail
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/unit/ring_node
mkdir -p "$out"

corrupt=()
if [ -n "${CORRUPT:-}" ]; then
  corrupt=(--corrupt "$CORRUPT")
fi
python3 "$root/tests/unit/ring_node_gen.py" "$out" --seed "${SEED:-1}" "${corrupt[@]}"

verilator --binary --timing -j 4 -Wno-fatal --top-module ring_node_tb --Mdir "$out/obj" -o sim \
  "$root/tests/unit/ring_node_tb.sv" "$root/rtl/ring_node.sv" "$root/rtl/cg_cell.sv" "$root/rtl/unit_gate.sv" \
  "$root/tests/models/ICGx1_ASAP7_75t_L.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; echo "FAIL ring_node: build"; exit 1; }

(cd "$out" && ./obj/sim) > "$out/sim.log" 2>&1 || true
grep -E "^(MISMATCH|ring_node:|PASS|FAIL)" "$out/sim.log" | tail -22
if ! grep -q "^PASS$" "$out/sim.log" || grep -q "^FAIL" "$out/sim.log"; then
  echo "FAIL ring_node"
  exit 1
fi
