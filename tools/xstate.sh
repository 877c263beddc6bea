#!/bin/bash
# usage: [DESIGN_FILE=F] tools/xstate.sh [RTL_PATCH]
# The RTL comes from the design file (default design.json). A patch, with paths as in the repository, is
# applied to a copy of the RTL and never to the RTL itself.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XSTATE_OUT:-$root/build/xstate}
seed=${SEED:-1}
design_file=${DESIGN_FILE:-design.json}
rm -rf "$out"
mkdir -p "$out"
cd "$root"

command -v poppy > /dev/null || { echo "FAIL xstate: poppy is not installed"; exit 1; }
source scripts/rtl_sources.sh
rtl_sources xstate "$out" "$design_file" "$@" || exit 1
echo "xstate: RTL of $design_file, which holds none of the layout's spare cells"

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
