#!/bin/bash
# usage: tools/scan_shift.sh [NETLIST]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_OUT:-$root/build/scan}
seed=${SEED:-1}
chains=8
margin=512
netlist=$(realpath -m "${1:-$root/build/fennel_lfe/final/final.v}")
rm -rf "$out"
mkdir -p "$out"
cd "$root"

fail() {
  echo "FAIL scan shift: $1"
  exit 1
}

command -v poppy > /dev/null || fail "poppy is not installed"
test -f "$netlist" || fail "no netlist $netlist"
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for model in tests/models/ICGx1_ASAP7_75t_L.sv tests/models/fakeram_256x64.sv tests/models/fakeram7_128x64.sv \
  tests/models/fakeregfile_32x46.sv "$stdcell/empty.v"; do
  test -f "$model" || fail "$model is missing"
done

# cell models
# The kit ships RVT models only, which are renamed for LVT and SLVT. The clock gate comes from tests/models
# instead. The flops and latches get a 10 ps clock-to-output delay because every other model runs in zero
# delay, and a flop behind a deeper clock tree would otherwise catch the bit its neighbour has just launched.
mkdir -p "$out/cells"
families=(AO INVBUF OA SEQ SIMPLE)
for family in "${families[@]}"; do
  mapfile -t found < <(ls "$stdcell"/asap7sc7p5t_${family}_RVT_TT_*.v 2> /dev/null)
  [ "${#found[@]}" -eq 1 ] || fail "expected one $family model in $stdcell, found ${#found[@]}"
  for flavour in L SL R; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e '/^module ICGx1_ASAP7_75t_L\b/,/^endmodule/d' \
      -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #0.01 (\2, \3);/' \
      "${found[0]}" > "$out/cells/${family}_$flavour.v"
  done
done
for flavour in L SL R; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$stdcell/empty.v" > "$out/cells/empty_$flavour.v"
done
grep -q '^\s*buf #0.01 (QN, int_fwire_IQN);' "$out/cells/SEQ_L.v" \
  && ! grep -q '^\s*buf (QN\?, int_fwire_IQN\?);' "$out/cells/SEQ_L.v" \
  || fail "the flop outputs of the kit's sequential models are not where expected"

# stream length
flops=$(python3 scripts/scan_chains.py count "$netlist") || { echo "$flops"; exit 1; }
[[ "$flops" =~ ^[0-9]+$ ]] || fail "cannot count the scan flops: $flops"
cycles=$(( (flops + chains - 1) / chains + margin ))
echo "scan: $flops scan flops in $netlist, $cycles cycles"

{
  echo tests/scan/scan_shift_tb.sv
  printf '%s\n' tests/models/*.sv "$out"/cells/*.v
  echo "$netlist"
} > "$out/files.f"

# simulation
start=$SECONDS
status=0
timeout 600 poppy sim -f "$out/files.f" --top scan_shift_tb --seed "$seed" --threads 4 --build-threads 4 \
  -nospecify +cycles=$cycles +seed=$seed +dump="$out/shift.txt" > "$out/sim.log" 2>&1 || status=$?
echo "scan: simulation took $((SECONDS - start)) s"
grep -E "rror|SCAN" "$out/sim.log" | head -20 || true
[ "$status" -eq 0 ] || fail "the simulator exited with $status, log in $out/sim.log"
grep -q "^SCAN DUMP $cycles cycles" "$out/sim.log" || fail "the simulation did not finish the shift, log in $out/sim.log"

# chains
python3 scripts/scan_chains.py check --flops "$flops" --chains $chains --cycles $cycles "$out/shift.txt" || exit 1
echo "PASS scan shift"
