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
source scripts/rtl_sources.sh
rtl_sources xstate "$out" "$@" || exit 1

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
