#!/bin/bash
# usage: tools/xstate.sh [RTL_PATCH]
# A patch, with paths as in the repository, is applied to a copy of the RTL and never to rtl/.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XSTATE_OUT:-$root/build/xstate}
seed=${SEED:-1}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

command -v poppy > /dev/null || { echo "FAIL xstate: poppy is not installed"; exit 1; }
test -f design.json || { echo "FAIL xstate: design.json is missing"; exit 1; }
mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# patched copy
if [ $# -gt 0 ]; then
  test -f "$1" || { echo "FAIL xstate: no patch $1"; exit 1; }
  patch_file=$(realpath "$1")
  mkdir -p "$out/copy"
  cp -r rtl "$out/copy/rtl"
  patch -p1 -d "$out/copy" --forward --batch < "$patch_file" > "$out/patch.log" \
    || { cat "$out/patch.log"; echo "FAIL xstate: the patch does not apply"; exit 1; }
  for index in "${!sources[@]}"; do
    if [ -f "$out/copy/${sources[$index]}" ]; then
      sources[$index]=$out/copy/${sources[$index]}
    fi
  done
fi

for file in "${sources[@]}"; do
  test -f "$file" || { echo "FAIL xstate: $file is missing"; exit 1; }
done
{
  printf '%s\n' tests/xstate/fennel_lfe_xstate_tb.sv tests/models/*.sv
  printf '%s\n' "${sources[@]}"
} > "$out/files.f"

# simulation
status=0
timeout 1800 poppy sim -f "$out/files.f" --top fennel_lfe_xstate_tb --seed "$seed" --threads 4 \
  > "$out/sim.log" 2>&1 || status=$?
grep -E "xstate|XSTATE|rror" "$out/sim.log" | head -30 || true
if [ "$status" -ne 0 ] || ! grep -q "^XSTATE PASS" "$out/sim.log" || grep -q "^XSTATE FAIL" "$out/sim.log"; then
  echo "FAIL xstate: exit $status, log in $out/sim.log"
  exit 1
fi
echo "PASS xstate"
