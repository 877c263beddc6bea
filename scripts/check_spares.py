#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF: their ties, clocks and scan enables, and what each unit has in reach."""

import argparse
import collections
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Check, core_box, footprint, read_def, read_lef_sizes
from check_gating import CLOCK_BUFFER, CLOCK_GATE, FLOP

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SPARE = re.compile(r"^(spare_(?:\d+_\d+|ring\d+))_([a-z0-9]+)_(\d+)$")
UNITS = ["u_win_buf", "u_psf_eval", "u_psf_eval/u_rcp_log", "gen_lane[0].u_lane", "gen_lane[1].u_lane",
         "gen_lane[2].u_lane", "gen_lane[3].u_lane", "u_solver", "u_fit_seq", "u_res_out", "u_ring_node", "u_cfg_regs"]
CLOCKS = ("clk", "ring_clk")
SCAN_ENABLE = "scan_en"
SUPPORT_MASTERS = {"buf": "BUF", "hold": "HB", "flop": "SDF", "tielo": "TIELO", "tiehi": "TIEHI"}
TIE = re.compile(r"^TIE(LO|HI)")
ENABLE_BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REACH = 15.0
MAX_DEPTH = 64


def read_lef_pins(paths):
    directions = collections.defaultdict(dict)
    supplies = set()
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supplies.add((macro, pin))
                elif words[0] == "END" and words[1] == pin:
                    pin = None
                elif words[0] == "END" and words[1] == macro:
                    macro = None
    for macro, pin in supplies:
        directions[macro].pop(pin, None)
    return directions, blocks


def unit_of(name):
    found = None
    for unit in UNITS:
        if name.startswith(unit + "/") and (found is None or len(unit) > len(found)):
            found = unit
    return found


class Layout:
    def __init__(self, path, lefs, site):
        self.sizes = read_lef_sizes(lefs)
        self.directions, self.blocks = read_lef_pins(lefs)
        if site not in self.sizes:
            raise ValueError(f"site {site} is in none of the LEFs")
        self.design = read_def(path, self.sizes[site][1])
        self.components = self.design["components"]
        self.nets = self.design["nets"]
        with open(path) as stream:
            text = stream.read()
        self.declared = {section: int(count) for section, count in
                         re.findall(r"^(COMPONENTS|NETS) (\d+) ;", text, re.M)}

        self.pins = collections.defaultdict(dict)
        self.drivers = collections.defaultdict(list)
        self.ports = {}
        for net, connections in self.nets.items():
            for inst, pin in connections:
                if inst == "PIN":
                    self.ports[pin] = net
                    continue
                self.pins[inst][pin] = net
                master = self.components.get(inst, (None,))[0]
                if self.directions.get(master, {}).get(pin) == "OUTPUT":
                    self.drivers[net].append((inst, pin))
        self.sources = {}

    def inputs(self, master):
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "INPUT"]

    def outputs(self, master):
        return [pin for pin, direction in self.directions.get(master, {}).items() if direction == "OUTPUT"]

    def clock_source(self, net, through_gates):
        """Port clk or ring_clk behind a net, through buffers and inverters, else what stopped the walk."""
        key = (net, through_gates)
        if key not in self.sources:
            self.sources[key] = self.walk_clock(net, through_gates)
        return self.sources[key]

    def walk_clock(self, net, through_gates):
        for _ in range(MAX_DEPTH):
            if net is None:
                return "an open input"
            for inst, pin in self.nets.get(net, []):
                if inst == "PIN" and pin in CLOCKS:
                    return pin
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "no driver" if not drivers else "several drivers"
            inst = drivers[0][0]
            master = self.components[inst][0]
            if CLOCK_GATE.match(master):
                if not through_gates:
                    return f"clock gate {inst}"
                net = self.pins[inst].get("CLK")
            elif CLOCK_BUFFER.match(master) and len(self.inputs(master)) == 1:
                net = self.pins[inst].get(self.inputs(master)[0])
            else:
                return f"{master} {inst}"
        return "a loop of buffers"

    def enable_tree(self):
        start = self.ports.get(SCAN_ENABLE)
        tree = {start} if start else set()
        pending = list(tree)
        while pending:
            net = pending.pop()
            for inst, pin in self.nets.get(net, []):
                master = self.components.get(inst, (None,))[0]
                if master and ENABLE_BUFFER.match(master) and self.inputs(master) == [pin]:
                    following = [self.pins[inst].get(output) for output in self.outputs(master)]
                    for found in following:
                        if found and found not in tree:
                            tree.add(found)
                            pending.append(found)
        return tree

    def centre(self, name):
        left, bottom, right, top = footprint(self.components[name], self.sizes)
        return (left + right) / 2, (bottom + top) / 2

    def regions(self):
        boxes = {}
        for name, entry in self.components.items():
            unit = unit_of(name)
            if unit is None or entry[1] is None:
                continue
            left, bottom, right, top = footprint(entry, self.sizes)
            box = boxes.get(unit, (left, bottom, right, top))
            boxes[unit] = (min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top))
        return boxes

    def spares_near(self, box, reach):
        left, bottom, right, top = box
        near = []
        for name in self.components:
            if SPARE.match(name):
                x, y = self.centre(name)
                if left - reach <= x <= right + reach and bottom - reach <= y <= top + reach:
                    near.append(name)
        return near


def tie_fault(layout, group, net):
    drivers = layout.drivers.get(net, []) if net else []
    if len(drivers) != 1:
        return "open" if not net else f"on {net} with {len(drivers)} drivers"
    inst = drivers[0][0]
    if not TIE.match(layout.components[inst][0]) or not inst.startswith(group + "_tie"):
        return f"on {net}, driven by {inst}"
    return None


def fits(kind, master):
    if kind in SUPPORT_MASTERS:
        return master.startswith(SUPPORT_MASTERS[kind])
    return not master.startswith(tuple(SUPPORT_MASTERS.values())) and not FLOP.match(master) \
        and not CLOCK_GATE.match(master)


def project_path(path):
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF", nargs="?", default="build/fennel_lfe/final/final.def")
    parser.add_argument("--lef", nargs="+", help="LEF files (default: $TECH_LEF $CELL_LEFS $MACRO_LEFS)")
    parser.add_argument("--site", default=os.environ.get("SITE", "asap7sc7p5t"))
    parser.add_argument("--reach", type=float, default=REACH, help="um around a unit's cells (default %(default)g)")
    parser.add_argument("--min-gates", type=int, default=40)
    parser.add_argument("--min-flops", type=int, default=4)
    parser.add_argument("--min-block-gates", type=int, default=150)
    parser.add_argument("--table", help="TSV of every spare cell")
    args = parser.parse_args()

    lefs = args.lef or " ".join(os.environ.get(key, "") for key in ("TECH_LEF", "CELL_LEFS", "MACRO_LEFS")).split()
    if not lefs:
        print("FAIL spare cells: no LEFs, give --lef or set TECH_LEF, CELL_LEFS and MACRO_LEFS")
        return 1
    try:
        layout = Layout(args.def_path, lefs, args.site)
    except (OSError, UnicodeDecodeError, AttributeError, ValueError, KeyError, IndexError) as error:
        print(f"check_spares: {type(error).__name__}: {error}")
        print(f"FAIL spare cells: {args.def_path} not read")
        return 1
    components = layout.components
    check = Check()

    # reading
    parsed = {"COMPONENTS": len(components), "NETS": len(layout.nets)}
    check.expect(all(layout.declared.get(section) == count for section, count in parsed.items()),
                 f"{len(components)} components and {len(layout.nets)} nets read, as declared",
                 ", ".join(f"{section} {layout.declared.get(section)} declared, {count} read"
                           for section, count in parsed.items()))
    unknown = sorted({entry[0] for entry in components.values()
                      if entry[0] not in layout.sizes or entry[0] not in layout.directions})
    check.expect(not unknown, "every master has a LEF size and pins", ", ".join(unknown[:5]))
    unplaced = [name for name, entry in components.items() if entry[1] is None]
    check.expect(not unplaced, "every component is placed", ", ".join(unplaced[:5]))
    missing = [port for port in CLOCKS + (SCAN_ENABLE,) if port not in layout.ports]
    check.expect(not missing, "ports clk, ring_clk and scan_en have nets", ", ".join(missing))
    if unknown or unplaced or missing:
        print("FAIL spare cells: the layout is not complete enough to judge")
        return 1

    # spares
    odd = [name for name in components if name.startswith("spare_") and not SPARE.match(name)]
    check.expect(not odd, "every spare name reads as spare_<column>_<row>_<kind>_<n> or spare_ring<n>_<kind>_<n>", ", ".join(odd[:5]))
    spares = {}
    for name, entry in components.items():
        match = SPARE.match(name)
        if match:
            spares[name] = (match.group(1), match.group(2), entry[0])
    groups = collections.defaultdict(list)
    for name, (group, kind, master) in spares.items():
        groups[group].append(name)
    if not spares:
        print(f"FAIL spare cells: {args.def_path} holds no spare cell")
        return 1
    mismatched = [f"{name} ({kind}) is {master}" for name, (group, kind, master) in spares.items()
                  if not fits(kind, master)]
    check.expect(not mismatched, "every spare's master fits its kind", ", ".join(mismatched[:5]))
    kinds = list(dict.fromkeys(kind for group, kind, master in spares.values() if kind not in SUPPORT_MASTERS))
    gate_kinds = set(kinds)
    kinds += [kind for kind in SUPPORT_MASTERS if any(spare[1] == kind for spare in spares.values())]

    # identical groups
    contents = {group: collections.Counter(spares[name][2] for name in names) for group, names in groups.items()}
    reference, _ = collections.Counter(frozenset(content.items()) for content in contents.values()).most_common(1)[0]
    reference = collections.Counter(dict(reference))
    differing = []
    for group, content in sorted(contents.items()):
        if content != reference:
            extra, short = content - reference, reference - content
            differing.append(f"{group} has {sum(extra.values())} extra ({', '.join(extra)}) "
                             f"and {sum(short.values())} missing ({', '.join(short)})")
    check.expect(not differing, f"{len(groups)} groups of {sum(reference.values())} cells, each the same masters",
                 "; ".join(differing[:4]))

    # ties and outputs
    loose = []
    driving = []
    for name, (group, kind, master) in sorted(spares.items()):
        if kind in ("flop", "tielo", "tiehi"):
            continue
        for pin in layout.inputs(master):
            fault = tie_fault(layout, group, layout.pins[name].get(pin))
            if fault:
                loose.append(f"{name}/{pin} {fault}")
        for pin in layout.outputs(master):
            net = layout.pins[name].get(pin)
            loads = [connection for connection in layout.nets.get(net, []) if connection != (name, pin)]
            if loads:
                driving.append(f"{name}/{pin} drives {' '.join(inst + '/' + load for inst, load in loads[:3])}")
    check.expect(not loose, "every input of a spare gate, buffer or delay cell is on a tie of its own group",
                 ", ".join(loose[:5]) + (f" and {len(loose) - 5} more" if len(loose) > 5 else ""))
    check.expect(not driving, "every output of a spare gate, buffer or delay cell drives nothing",
                 ", ".join(driving[:5]) + (f" and {len(driving) - 5} more" if len(driving) > 5 else ""))

    # flops
    enable_tree = layout.enable_tree()
    clocks = {}
    untied = []
    unenabled = []
    unclocked = []
    for name, (group, kind, master) in sorted(spares.items()):
        if kind != "flop":
            continue
        fault = tie_fault(layout, group, layout.pins[name].get("D"))
        if fault:
            untied.append(f"{name}/D {fault}")
        enable = layout.pins[name].get("SE")
        if enable not in enable_tree:
            unenabled.append(f"{name}/SE {'on ' + enable if enable else 'open'}")
        source = layout.clock_source(layout.pins[name].get("CLK"), through_gates=False)
        if source in CLOCKS:
            clocks[name] = source
        else:
            unclocked.append(f"{name}/CLK from {source}")
    flop_count = sum(1 for spare in spares.values() if spare[1] == "flop")
    check.expect(not untied, f"{flop_count} spare flops with D on a tie of their own group", ", ".join(untied[:5]))
    check.expect(not unenabled, f"every spare flop's SE on the scan_en tree ({len(enable_tree)} nets)",
                 ", ".join(unenabled[:5]))
    check.expect(not unclocked, "every spare flop clocked from clk or ring_clk through buffers and inverters only",
                 ", ".join(unclocked[:5]))
    group_clocks = collections.defaultdict(set)
    for name, clock in clocks.items():
        group_clocks[spares[name][0]].add(clock)
    split = sorted(group for group, found in group_clocks.items() if len(found) > 1)
    check.expect(not split, "the flops of each group share one clock", ", ".join(split))
    ring_groups = sorted(group for group, found in group_clocks.items() if found == {"ring_clk"})

    # units
    regions = layout.regions()
    flop_clocks = collections.defaultdict(collections.Counter)
    for name, entry in components.items():
        unit = unit_of(name)
        if unit and FLOP.match(entry[0]):
            flop_clocks[unit][layout.clock_source(layout.pins[name].get("CLK"), through_gates=True)] += 1
    widths = {kind: max(len(kind), 3) for kind in kinds}
    print(f"{'unit':<22} {'region (um)':<32} {'domain':<8} {'gates':>5} {'flops':>5}  "
          + " ".join(f"{kind:>{widths[kind]}}" for kind in kinds))
    rows = []
    for unit in UNITS:
        if unit not in regions:
            print(f"{unit:<22} {'no placed cells':<32}")
            rows.append((unit, None, 0, 0, None))
            continue
        box = regions[unit]
        near = layout.spares_near(box, args.reach)
        counts = collections.Counter(spares[name][1] for name in near)
        gates = sum(counts[kind] for kind in gate_kinds)
        traced = {clock: count for clock, count in flop_clocks[unit].items() if clock in CLOCKS}
        domain = max(traced, key=traced.get) if traced else None
        flops = sum(1 for name in near if clocks.get(name) == domain)
        region = "({:.1f} {:.1f}) ({:.1f} {:.1f})".format(*box)
        print(f"{unit:<22} {region:<32} {domain or '-':<8} {gates:>5} {flops:>5}  "
              + " ".join(f"{counts[kind]:>{widths[kind]}}" for kind in kinds))
        rows.append((unit, domain, gates, flops, flop_clocks[unit]))

    # block
    block_gates = sum(1 for spare in spares.values() if spare[1] in gate_kinds)
    standard = sum(1 for entry in components.values() if entry[0] not in layout.blocks and not PHYSICAL.match(entry[0]))
    area = sum(layout.sizes[master][0] * layout.sizes[master][1] for _, _, master in spares.values())
    left, bottom, right, top = core_box(layout.design)
    by_kind = collections.Counter(spare[1] for spare in spares.values())
    print(f"ring_clk flops in {', '.join(ring_groups) or 'no group'}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_gates {block_gates}")
    print(f"FIGURE spare_share_pct {100.0 * len(spares) / standard:.2f}")
    print(f"FIGURE spare_area_um2 {area:.1f}")
    print(f"FIGURE spare_core_share_pct {100.0 * area / ((right - left) * (top - bottom)):.3f}")
    for kind in kinds:
        print(f"FIGURE spare_{kind} {by_kind[kind]}")
    print(f"FIGURE spare_ring_groups {len(ring_groups)}")

    # bounds
    for unit, domain, gates, flops, traced in rows:
        if traced is None:
            check.expect(False, f"{unit}: placed cells", "none in the layout")
            continue
        others = sum(count for clock, count in traced.items() if clock not in CLOCKS)
        check.expect(domain is not None, f"{unit}: clock domain from its flops",
                     f"none of its {others} flops traced to clk or ring_clk")
        check.expect(gates >= args.min_gates,
                     f"{unit}: {gates} spare gates within {args.reach:g} um of its cells, bound {args.min_gates}")
        if domain:
            spread = ", ".join(f"{clock} {count}" for clock, count in traced.most_common())
            check.expect(flops >= args.min_flops,
                         f"{unit}: {flops} spare flops on {domain} within {args.reach:g} um of its cells, "
                         f"bound {args.min_flops} (its flops: {spread})")
    check.expect(block_gates >= args.min_block_gates,
                 f"{block_gates} spare gates in the block, bound {args.min_block_gates}")

    # table
    if args.table:
        with open(args.table, "w") as table:
            digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
            table.write(f"# generated by scripts/check_spares.py from {project_path(args.def_path)}, sha256 {digest}\n")
            table.write("name\tgroup\tkind\tmaster\tx_um\ty_um\tclock\n")
            for name, (group, kind, master) in sorted(spares.items()):
                entry = components[name]
                table.write(f"{name}\t{group}\t{kind}\t{master}\t{entry[1]:.3f}\t{entry[2]:.3f}\t"
                            f"{clocks.get(name, 'none') if kind == 'flop' else '-'}\n")

    print(f"{check.passes} passed, {check.failures} failed")
    if check.failures:
        print(f"FAIL spare cells: {check.failures} items failed")
        return 1
    print(f"PASS spare cells: {len(spares)} cells in {len(groups)} groups, every unit within bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
