#!/bin/bash
# The metal-only ECO's pre-route proof must fail on each bad input here. Both cases need make metal-proof
# first, on release 1.4's layout, which make final builds up to commit 217bf72.
# usage: tests/checks/metal_proof.sh
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks
mkdir -p "$out"
cd "$root"
wrong=0

. "$root/tests/checks/expect.sh"

# pre-route proof of the metal-only ECO (MO-1): the register map with edge_seen's phase inverted, then the
# mapped netlist with the read path's inverter left out, so that STATUS bit 2 reads the spare flop's QN.
# On both the checker ended without an answer (exit 2, "no relation between the registers was found"), after
# 17 and 20 minutes, and named no difference; the step fails on that.
metal=$root/build/fennel_lfe_metal
python3 - "$metal/map/registers.tsv" "$out/registers_phase_inverted.tsv" <<'PYTHON'
import sys
rows = open(sys.argv[1]).read().splitlines()
changed = [row.replace("\tsame", "\tinverted") if "\tu_cfg_regs.edge_seen_q\t" in row else row for row in rows]
if changed == rows:
    sys.exit("no same-phase row for u_cfg_regs.edge_seen_q")
open(sys.argv[2], "w").write("\n".join(changed) + "\n")
PYTHON
expect_failure metal_proof_phase_inverted "^FAIL mapped netlist against the patched RTL with the register map" \
  make --no-print-directory prove-map REGISTER_MAP="$out/registers_phase_inverted.tsv" METAL_PROOF="$out/metal_proof_phase_inverted"
python3 - "$metal/metal_map/metal_map.v" "$out/metal_map_read_qn.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
changed, count = re.subn(r"\.A3\(edge_seen_value\)", ".A3(spare_6_4_flop_1_QN)", text)
if count != 1:
    sys.exit(f"{count} read paths through edge_seen_value")
open(sys.argv[2], "w").write(changed)
PYTHON
expect_failure metal_proof_read_qn "^FAIL mapped netlist against the patched RTL with the register map" \
  make --no-print-directory prove-map MAPPED_NETLIST="$out/metal_map_read_qn.v" METAL_PROOF="$out/metal_proof_read_qn"

exit $wrong
