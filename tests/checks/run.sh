#!/bin/bash
# Every own check must fail on its bad input here, and for the reason given with the case.
# The power case at the full rate needs a netlist that passes the bench.
# The views cases need `make views` first (tests/checks/views.sh).
# usage: tests/checks/run.sh [NETLIST]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/checks
mkdir -p "$out"
cd "$root"
wrong=0

. "$root/tests/checks/expect.sh"

# netlist checks
expect_failure vt_slvt_heavy "^FAIL slvt share [0-9.]+% above" \
  python3 scripts/check_vt.py tests/checks/vt_slvt_heavy.v
expect_failure gating_ungated "^FAIL gated flop share [0-9.]+% below" \
  python3 scripts/check_gating.py tests/checks/gating_ungated.v
expect_failure vt_behavioural "'always' is not netlist text" \
  python3 scripts/check_vt.py tests/checks/netlist_behavioural.v
expect_failure gating_behavioural "'always' is not netlist text" \
  python3 scripts/check_gating.py tests/checks/netlist_behavioural.v

# four-state run of the RTL with the ring output valid left out of reset
XSTATE_OUT=$out/xstate expect_failure xstate_ring_valid_unreset "xstate: ring_out_valid is unknown" \
  tools/xstate.sh tests/checks/xstate_ring_valid_unreset.patch

# bench with the gate monitor, the evaluator's coarse gate woken a cycle after pass_start
GATE_OUT=$out/gate_eval_wake_late expect_failure gate_eval_wake_late \
  "^FAIL gate monitor: BENCH FAIL gate monitor at .*u_psf_eval.* asserted while its clock is stopped" \
  tests/checks/gate_monitor.sh tests/checks/gate_eval_wake_late.patch

# the factor gate's enable without the stage register's next state
GATE_OUT=$out/gate_factor_enable_short expect_failure gate_factor_enable_short \
  "^FAIL gate monitor: BENCH FAIL gate monitor at .*u_psf_eval.u_factor asserted while its clock is stopped" \
  tests/checks/gate_monitor.sh tests/checks/gate_factor_enable_short.patch

# the sequencer's step gate opened a cycle late
GATE_OUT=$out/gate_step_enable_late expect_failure gate_step_enable_late \
  "^FAIL gate monitor: BENCH FAIL gate monitor at .*register load on step_clk in .*u_fit_seq asserted while its clock is stopped" \
  tests/checks/gate_monitor.sh tests/checks/gate_step_enable_late.patch

# the gate monitor given a bench top that does not define the bench's top module, then one whose monitor
# instance sits in a region that is never compiled, so that the monitor is never bound
BENCH_TOP=tb/tb_case_store.sv GATE_OUT=$out/gate_top_elsewhere expect_failure gate_top_elsewhere \
  "^FAIL gate monitor: bench top tb/tb_case_store.sv does not define module fennel_lfe_tb" \
  tests/checks/gate_monitor.sh
python3 - tb/fennel_lfe_tb.sv "$out/gate_top_compiled_out.sv" <<'PYTHON'
import sys
head, tail = open(sys.argv[1]).read().rsplit("endmodule", 1)
guarded = "`ifdef GATE_MONITOR\n  tb_gate_monitor u_gate_monitor ();\n`endif\n"
open(sys.argv[2], "w").write(head + guarded + "endmodule" + tail)
PYTHON
BENCH_TOP=$out/gate_top_compiled_out.sv GATE_OUT=$out/gate_top_compiled_out expect_failure gate_top_compiled_out \
  "^FAIL gate monitor: \+test=idle: the monitor reported no checked enable" tests/checks/gate_monitor.sh +test=idle

# SRAM activity with the lane's near-forward select renamed, which leaves the monitor's connection undriven,
# then a register file counted on one clock pin
SRAM_OUT=$out/sram_lane_renamed expect_failure sram_lane_renamed \
  "^FAIL sram activity: .*u_lane: [0-9]+ adds or writes of the register file .* other than one source" \
  tests/checks/sram_activity.sh tests/checks/sram_lane_renamed.patch
expect_failure sram_counts_one_clock "^FAIL sram power: fakeregfile_32x46 has no clock pin clk" \
  python3 scripts/sram_power.py tests/checks/sram_counts_one_clock.tsv

# power: parasitics that are not there, the quarter-load run at the full rate, then an energy bound
expect_failure power_missing_spef "SPEF is missing" \
  python3 scripts/power_ratio.py "${1:-build/fennel_lfe/synth/synth.v}" \
  --spef build/checks/none.spef --out "$out/power_missing_spef"
if [ $# -gt 0 ]; then
  expect_failure power_full_rate "^FAIL quarter power ratio [0-9.]+% above 40% at SS" \
    python3 scripts/power_ratio.py "$1" --plusargs quarter=+spacing=1 --out "$out/power_full_rate"
  # a bound on the workload's energy that the layout exceeds at 1,000 MHz
  expect_failure power_energy_bound "^FAIL workload energy [0-9.]+ nJ above 1500 nJ at TT" \
    python3 scripts/power_ratio.py "$1" --design design_1000.json --max-energy-nj 1500 \
    --spef "$(dirname "$1")/final.slow.spef" --out "$out/power_energy_bound"
else
  echo "WRONG power_full_rate, power_energy_bound: not run, give a netlist"
  wrong=1
fi

# scan shift: one flop skipped in a chain, then one scan input tied low
netlist=${1:-build/fennel_lfe/final/final.v}
for fault in skip tie; do
  if python3 scripts/scan_fault.py $fault "$netlist" "$out/scan_$fault.v" > "$out/scan_$fault.fault.log"; then
    SCAN_OUT=$out/scan_$fault expect_failure scan_$fault "^FAIL scan shift: " tools/scan_shift.sh "$out/scan_$fault.v"
  else
    echo "WRONG scan_$fault: no faulty netlist"
    wrong=1
  fi
done

# the routed netlist against the placed one, with one repair buffer fed from the wrong flop
if python3 scripts/buffer_fault.py "$netlist" "$out/buffer_rewired.v" > "$out/buffer_rewired.fault.log"; then
  expect_failure layout_buffer_rewired "^FAIL layout equivalence: buffer_rewired.v against place.v" \
    make -s equivalence-layout LAYOUT_NETLIST="$out/buffer_rewired.v" LAYOUT_WORK="$out/layout_buffer_rewired"
else
  echo "WRONG layout_buffer_rewired: no faulty netlist"
  wrong=1
fi

# floorplan and chains: the routed layout with one scan flop taken off its chain
python3 - build/fennel_lfe/final/final.def "$out/floorplan_broken_chain.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
cut, count = re.subn(r" \( \S+ SI \)", "", text, count=1)
open(sys.argv[2], "w").write(cut if count else "")
PYTHON
expect_failure floorplan_broken_chain "^FAIL .*scan flops in a chain" \
  make -s check-floorplan CHECK_DEF="$out/floorplan_broken_chain.def"

# frozen outline: the placed layout on a die one macro halo wider
python3 - build/fennel_lfe/place/place.def "$out/floorplan_moved_die.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
moved, count = re.subn(r"DIEAREA \( 0 0 \) \( (\d+) ", lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 2160} ", text, count=1)
open(sys.argv[2], "w").write(moved if count else "")
PYTHON
expect_failure floorplan_moved_die "^FAIL  placed die" \
  make -s check-floorplan CHECK_DEF="$out/floorplan_moved_die.def"

# spare cells: the routed layout without one ring_clk group, then without every group in reach of cfg_regs
# A copy with a change on one group near cfg_regs: a NAND2 input on a cfg_regs flop's output, the NAND2 driving
# an inverter of the group, and a flop's D on the same net. The change is listed with an untouched NOR2 added,
# then without the inverter.
lefs=$(make -s --no-print-directory --eval 'spare-lefs: ; @echo $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)' spare-lefs)
rm -f "$out"/spares_*.def "$out"/spares_*.tsv
python3 - "$(dirname "$netlist")/final.def" "$out" $lefs <<'PYTHON'
import re, sys
sys.path.insert(0, "scripts")
import check_spares
given, folder, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
layout = check_spares.Layout(given, lefs, "asap7sc7p5t")
spares = [name for name in layout.components if check_spares.SPARE.match(name)]
ring = sorted({check_spares.SPARE.match(name).group(1) for name in spares
               if check_spares.FLOP.match(layout.components[name][0])
               and layout.clock_source(layout.pins[name].get("CLK"), through_gates=False) == "ring_clk"})
near = sorted({check_spares.SPARE.match(name).group(1)
               for name in layout.reach(spares, check_spares.REACH)["u_cfg_regs"]})
text = open(given).read()
for case, groups in (("spares_ring_group_removed", ring[:1]), ("spares_cfg_regs_bare", near)):
    cells = "(?:" + "|".join(re.escape(group) + "_" for group in groups) + r")\S+"
    head, components, tail = re.split(r"(?ms)^(COMPONENTS \d+ ;.*?^END COMPONENTS)", text, maxsplit=1)
    components, count = re.subn(rf"^\s*- {cells} [^;]*;\n", "", components, flags=re.M)
    components = re.sub(r"^COMPONENTS (\d+)", lambda match: f"COMPONENTS {int(match.group(1)) - count}", components)
    tail = re.sub(rf" \( {cells} \S+ \)", "", tail)
    print(f"{case}: {', '.join(groups)} removed, {count} cells")
    open(f"{folder}/{case}.def", "w").write(head + components + tail if groups and count else "")

group = [name for name in near if not name.startswith("spare_ring")][0]
gate, inverter, flop, untouched = (f"{group}_{kind}_0" for kind in ("nand2", "inv", "flop", "nor2"))
changed, edits = text, 0
for cell, pin in ((gate, "A"), (inverter, "A"), (flop, "D")):
    changed, count = re.subn(rf" \( {cell} {pin} \)", "", changed, count=1)
    edits += count
design = re.search(r"^    - (\S+) \( u_cfg_regs\\/\S+ QN \)", changed, re.M)
if design:
    changed, count = re.subn(rf"^(    - {re.escape(design.group(1))} )", rf"\1( {gate} A ) ( {flop} D ) ", changed,
                             count=1, flags=re.M)
    edits += count
changed, count = re.subn(r"^NETS (\d+) ;\n", lambda match: f"NETS {int(match.group(1)) + 1} ;\n"
                         f"    - {group}_eco ( {gate} Y ) ( {inverter} A ) + USE SIGNAL ;\n", changed, count=1, flags=re.M)
edits += count
print(f"spares_used: {gate}/A and {flop}/D on {design.group(1) if design else 'no net'}, {gate}/Y to {inverter}/A, "
      f"{edits} of 5 edits")
open(f"{folder}/spares_used.def", "w").write(changed if edits == 5 else "")
rows = {"spares_used_untouched": [gate, inverter, flop, untouched], "spares_touched_unlisted": [gate, flop]}
for case, names in rows.items():
    with open(f"{folder}/{case}.tsv", "w") as table:
        table.write("spare\tmaster\tpatch_cell\n")
        for number, name in enumerate(names):
            table.write(f"{name}\t{layout.components[name][0]}\tu_cfg_regs/eco_{number}\n")
PYTHON
expect_failure spares_ring_group_removed "^FAIL +u_ring_node: [0-9]+ unused spare flops on ring_clk within" \
  python3 scripts/check_spares.py "$out/spares_ring_group_removed.def" --lef $lefs
expect_failure spares_cfg_regs_bare "^FAIL +u_cfg_regs: [0-9]+ unused spare gates within" \
  python3 scripts/check_spares.py "$out/spares_cfg_regs_bare.def" --lef $lefs
expect_failure spares_used_untouched "^FAIL +every used spare differs from an unused one .*: spare_[0-9]+_[0-9]+_nor2_0$" \
  python3 scripts/check_spares.py "$out/spares_used.def" --lef $lefs --used "$out/spares_used_untouched.tsv"
expect_failure spares_touched_unlisted \
  "^FAIL +every input of an unused spare gate.*\(else listed as used\): spare_[0-9]+_[0-9]+_inv_0/A on spare_[0-9]+_[0-9]+_eco, driven by spare_[0-9]+_[0-9]+_nand2_0$" \
  python3 scripts/check_spares.py "$out/spares_used.def" --lef $lefs --used "$out/spares_touched_unlisted.tsv"

# masks: the routed GDS with one box added on M3 and one on the gate layer, then the same with M1, M2 and V1 allowed
lyp=$(make -s --no-print-directory --eval 'mask-lyp: ; @echo $(PLATFORM_DIR)/KLayout/asap7.lyp' mask-lyp)
gds=$(dirname "$netlist")/final.gds
rm -f "$out/mask_two_shapes.gds"
python3 - "$gds" "$out/mask_two_shapes.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.cell("fennel_lfe")
for layer, datatype in ((30, 0), (7, 0)):
    top.shapes(layout.layer(layer, datatype)).insert(db.DBox(100.0, 60.0, 101.0, 60.5))
layout.write(sys.argv[2])
PYTHON
expect_failure mask_front_end "^FAIL mask diff: front-end layers differ: 7/0 \(Gate drawing\)$" \
  python3 scripts/mask_diff.py --before "$gds" --after "$out/mask_two_shapes.gds" --top fennel_lfe \
  --layer-properties "$lyp"
expect_failure mask_outside_allowed "^FAIL mask diff: layers outside M1 M2 V1 differ: 7/0 \(Gate drawing\), 30/0 \(M3 drawing\)$" \
  python3 scripts/mask_diff.py --before "$gds" --after "$out/mask_two_shapes.gds" --top fennel_lfe \
  --layer-properties "$lyp" --allow M1 M2 V1

# hand-off views: the integrator's check and the shipped SDC's check, each on its bad inputs
tests/checks/views.sh || wrong=1

exit $wrong
