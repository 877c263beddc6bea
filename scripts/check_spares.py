#!/usr/bin/env python3
"""Spare cell groups of a placed or routed DEF: their ties, clocks and scan enables, the spares a change has used, and
what each unit has in reach."""

import argparse
import collections
import hashlib
import math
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
CHAIN_BUFFER = re.compile(r"^(BUF|INV|HB)")
USED_COLUMNS = ("spare", "master", "patch_cell")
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

    def unit_cells(self):
        cells = collections.defaultdict(list)
        for name, entry in self.components.items():
            unit = unit_of(name)
            if unit is not None and entry[1] is not None:
                cells[unit].append(footprint(entry, self.sizes))
        return cells

    def reach(self, names, radius):
        """Units with a placed cell within radius of each spare's centre, by a grid of buckets radius wide."""
        size = max(radius, 1.0)
        buckets = collections.defaultdict(lambda: collections.defaultdict(list))
        for unit, boxes in self.unit_cells().items():
            for box in boxes:
                for column in range(math.floor(box[0] / size), math.floor(box[2] / size) + 1):
                    for row in range(math.floor(box[1] / size), math.floor(box[3] / size) + 1):
                        buckets[column, row][unit].append(box)
        near = collections.defaultdict(set)
        for name in names:
            x, y = self.centre(name)
            found = set()
            for column in range(math.floor((x - radius) / size), math.floor((x + radius) / size) + 1):
                for row in range(math.floor((y - radius) / size), math.floor((y + radius) / size) + 1):
                    for unit, boxes in buckets.get((column, row), {}).items():
                        if unit not in found and any(
                                math.hypot(max(left - x, 0.0, x - right), max(bottom - y, 0.0, y - top)) <= radius
                                for left, bottom, right, top in boxes):
                            found.add(unit)
            for unit in found:
                near[unit].add(name)
        return near

    def chain_loads(self, net):
        """Loads behind a net across buffers, inverters and lockup latches: scan inputs and scan_out ports apart from the rest."""
        chain, other = [], []
        seen = {net}
        pending = [net] if net else []
        while pending:
            current = pending.pop()
            for inst, pin in self.nets.get(current, []):
                master = self.components.get(inst, ("",))[0]
                if inst == "PIN":
                    (chain if pin.startswith("scan_out") else other).append(f"port {pin}")
                    continue
                if self.directions.get(master, {}).get(pin) == "OUTPUT":
                    continue
                if pin == "SI" and FLOP.match(master):
                    chain.append(f"{inst}/{pin}")
                elif (CHAIN_BUFFER.match(master) and self.inputs(master) == [pin]) or \
                        (pin == "D" and master.startswith("DLL") and inst.startswith("scan_lockup")):
                    for output in self.outputs(master):
                        following = self.pins[inst].get(output)
                        if following and following not in seen:
                            seen.add(following)
                            pending.append(following)
                else:
                    other.append(f"{inst}/{pin}")
        return chain, other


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


def group_clock(group):
    return "ring_clk" if group.startswith("spare_ring") else "clk"


def changes(layout, spares, name):
    """Inputs off the group's ties and outputs with loads, which set a spare apart from an unused one."""
    group, kind, master = spares[name]
    inputs, outputs = [], []
    for pin in ["D"] if kind == "flop" else layout.inputs(master):
        fault = tie_fault(layout, group, layout.pins[name].get(pin))
        if fault:
            inputs.append(f"{name}/{pin} {fault}")
    for pin in layout.outputs(master):
        net = layout.pins[name].get(pin)
        others = [(inst, load) for inst, load in layout.nets.get(net, []) if (inst, load) != (name, pin)]
        if kind == "flop":
            loads = layout.chain_loads(net)[1]
        elif kind in ("tielo", "tiehi"):
            loads = [f"{inst}/{load}" for inst, load in others if spares.get(inst, (None,))[0] != group]
        else:
            loads = [f"{inst}/{load}" for inst, load in others]
        if loads:
            outputs.append(f"{name}/{pin} drives {' '.join(loads[:3])}" + (" and more" if len(loads) > 3 else ""))
    return inputs, outputs


def read_used(path):
    used = {}
    problems = []
    with open(path) as stream:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(stream, 1)]
    lines = [(number, line) for number, line in lines if line.strip() and not line.startswith("#")]
    if not lines or tuple(lines[0][1].split("\t")) != USED_COLUMNS:
        return used, [f"the header is not {' '.join(USED_COLUMNS)}"]
    patch_cells = set()
    for number, line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(USED_COLUMNS) or not all(fields):
            problems.append(f"line {number} has not {len(USED_COLUMNS)} fields")
        elif fields[0] in used:
            problems.append(f"line {number} lists {fields[0]} again")
        elif fields[2] in patch_cells:
            problems.append(f"line {number} maps patch cell {fields[2]} again")
        else:
            used[fields[0]] = (fields[1], fields[2])
            patch_cells.add(fields[2])
    return used, problems


def listing(items, limit=5):
    return ", ".join(items[:limit]) + (f" and {len(items) - limit} more" if len(items) > limit else "")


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
    parser.add_argument("--used", metavar="FILE", help="TSV of the spares a change has used (spare, master, patch_cell)")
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
    used = {}
    if args.used:
        try:
            used, problems = read_used(args.used)
        except (OSError, UnicodeDecodeError) as error:
            used, problems = {}, [f"{type(error).__name__}: {error}"]
        check.expect(not problems, f"{len(used)} used spares read from {args.used}", listing(problems))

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

    # used spares
    # A metal-only change keeps every master, so a used spare is still counted in its group with the listed master.
    if args.used:
        strangers = [f"{name} is {components[name][0] if name in components else 'not in the layout'}"
                     for name, (master, _) in sorted(used.items())
                     if name not in spares or spares[name][2] != master]
        check.expect(not strangers, "every used spare is a spare cell of the layout with its listed master",
                     listing(strangers))
    unused = {name: spare for name, spare in spares.items() if name not in used}
    differences = {name: changes(layout, spares, name) for name in spares}
    if args.used:
        untouched = sorted(name for name in used if name in spares and not any(differences[name]))
        check.expect(not untouched, "every used spare differs from an unused one (an input off its group's ties "
                     "or an output with a load)", listing(untouched))
    print(f"{len(used)} of {len(spares)} spares used")

    # identical groups
    contents = {group: collections.Counter(unused[name][2] for name in names if name in unused)
                for group, names in groups.items()}
    for name, (master, _) in used.items():
        if name in spares:
            contents[spares[name][0]][master] += 1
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

    # ties and outputs of the unused spares
    # A spare that differs from an unused one and is not listed fails here.
    loose = []
    driving = []
    tied = []
    for name, (group, kind, master) in sorted(unused.items()):
        inputs, outputs = differences[name]
        if kind in ("tielo", "tiehi"):
            tied += outputs
        elif kind != "flop":
            loose += inputs
            driving += outputs
    suffix = " (else listed as used)" if args.used else ""
    check.expect(not loose, "every input of an unused spare gate, buffer or delay cell is on a tie of its own group"
                 + suffix, listing(loose))
    check.expect(not driving, "every output of an unused spare gate, buffer or delay cell drives nothing" + suffix,
                 listing(driving))
    check.expect(not tied, "every unused tie drives only its own group's spares" + suffix, listing(tied))

    # flops
    enable_tree = layout.enable_tree()
    clocks = {}
    untied = []
    chained = []
    unenabled = []
    unclocked = []
    for name, (group, kind, master) in sorted(spares.items()):
        if kind != "flop":
            continue
        if name not in used:
            inputs, outputs = differences[name]
            untied += inputs
            chained += outputs
        enable = layout.pins[name].get("SE")
        if enable not in enable_tree:
            unenabled.append(f"{name}/SE {'on ' + enable if enable else 'open'}")
        source = layout.clock_source(layout.pins[name].get("CLK"), through_gates=False)
        if source in CLOCKS:
            clocks[name] = source
        else:
            unclocked.append(f"{name}/CLK from {source}")
    flop_count = sum(1 for spare in unused.values() if spare[1] == "flop")
    check.expect(not untied, f"{flop_count} unused spare flops with D on a tie of their own group" + suffix,
                 listing(untied))
    check.expect(not chained, "every unused spare flop's QN reaches only scan inputs and scan outputs" + suffix,
                 listing(chained))
    check.expect(not unenabled, f"every spare flop's SE on the scan_en tree ({len(enable_tree)} nets)",
                 ", ".join(unenabled[:5]))
    check.expect(not unclocked, "every spare flop clocked from clk or ring_clk through buffers and inverters only",
                 ", ".join(unclocked[:5]))
    strayed = sorted(f"{name} on {clock}" for name, clock in clocks.items() if clock != group_clock(spares[name][0]))
    check.expect(not strayed, "every spare flop on its group's clock (ring_clk in the spare_ring groups, clk elsewhere)",
                 listing(strayed))
    group_clocks = collections.defaultdict(set)
    for name, clock in clocks.items():
        group_clocks[spares[name][0]].add(clock)
    ring_groups = sorted(group for group, found in group_clocks.items() if found == {"ring_clk"})
    used_flops = sorted(name for name in used if spares.get(name, (None, None))[1] == "flop")
    if used_flops:
        unchained = []
        for name in used_flops:
            scan_input = layout.pins[name].get("SI")
            if not layout.drivers.get(scan_input) and scan_input not in layout.ports.values():
                unchained.append(f"{name}/SI {'on ' + scan_input + ' without a driver' if scan_input else 'open'}")
            if not layout.chain_loads(layout.pins[name].get("QN"))[0]:
                unchained.append(f"{name}/QN reaches no scan input or scan output")
        check.expect(not unchained, f"{len(used_flops)} used spare flops still in their scan chains", listing(unchained))

    # units
    flop_clocks = collections.defaultdict(collections.Counter)
    cell_counts = collections.Counter()
    for name, entry in components.items():
        unit = unit_of(name)
        if unit and entry[1] is not None:
            cell_counts[unit] += 1
        if unit and FLOP.match(entry[0]):
            flop_clocks[unit][layout.clock_source(layout.pins[name].get("CLK"), through_gates=True)] += 1
    near = layout.reach(unused, args.reach)
    widths = {kind: max(len(kind), 3) for kind in kinds}
    print(f"unused spares within {args.reach:g} um of a placed cell of each unit")
    print(f"{'unit':<22} {'cells':>6} {'domain':<8} {'gates':>5} {'clk flops':>9} {'ring_clk flops':>14}  "
          + " ".join(f"{kind:>{widths[kind]}}" for kind in kinds))
    rows = []
    for unit in UNITS:
        if not cell_counts[unit]:
            print(f"{unit:<22} {0:>6} no placed cells")
            rows.append((unit, None, 0, 0, None))
            continue
        counts = collections.Counter(spares[name][1] for name in near[unit])
        gates = sum(counts[kind] for kind in gate_kinds)
        by_clock = collections.Counter(clocks.get(name) for name in near[unit])
        traced = {clock: count for clock, count in flop_clocks[unit].items() if clock in CLOCKS}
        domain = max(traced, key=traced.get) if traced else None
        print(f"{unit:<22} {cell_counts[unit]:>6} {domain or '-':<8} {gates:>5} {by_clock['clk']:>9} "
              f"{by_clock['ring_clk']:>14}  " + " ".join(f"{counts[kind]:>{widths[kind]}}" for kind in kinds))
        rows.append((unit, domain, gates, by_clock[domain] if domain else 0, flop_clocks[unit]))

    # block
    block_gates = sum(1 for spare in unused.values() if spare[1] in gate_kinds)
    standard = sum(1 for entry in components.values() if entry[0] not in layout.blocks and not PHYSICAL.match(entry[0]))
    area = sum(layout.sizes[master][0] * layout.sizes[master][1] for _, _, master in spares.values())
    left, bottom, right, top = core_box(layout.design)
    by_kind = collections.Counter(spare[1] for spare in spares.values())
    print(f"ring_clk flops in {', '.join(ring_groups) or 'no group'}")
    print(f"FIGURE spare_cells {len(spares)}")
    print(f"FIGURE spare_groups {len(groups)}")
    print(f"FIGURE spare_gates {sum(1 for spare in spares.values() if spare[1] in gate_kinds)}")
    print(f"FIGURE spare_used {len(used)}")
    print(f"FIGURE spare_unused_gates {block_gates}")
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
                     f"{unit}: {gates} unused spare gates within {args.reach:g} um of its cells, bound {args.min_gates}")
        if domain:
            spread = ", ".join(f"{clock} {count}" for clock, count in traced.most_common())
            check.expect(flops >= args.min_flops,
                         f"{unit}: {flops} unused spare flops on {domain} within {args.reach:g} um of its cells, "
                         f"bound {args.min_flops} (its flops: {spread})")
    check.expect(block_gates >= args.min_block_gates,
                 f"{block_gates} unused spare gates in the block, bound {args.min_block_gates}")

    # table
    if args.table:
        with open(args.table, "w") as table:
            digest = hashlib.sha256(open(args.def_path, "rb").read()).hexdigest()
            table.write(f"# generated by scripts/check_spares.py from {project_path(args.def_path)}, sha256 {digest}\n")
            table.write("name\tgroup\tkind\tmaster\tx_um\ty_um\tclock\tuse\n")
            for name, (group, kind, master) in sorted(spares.items()):
                entry = components[name]
                table.write(f"{name}\t{group}\t{kind}\t{master}\t{entry[1]:.3f}\t{entry[2]:.3f}\t"
                            f"{clocks.get(name, 'none') if kind == 'flop' else '-'}\t{used.get(name, ('', '-'))[1]}\n")

    print(f"{check.passes} passed, {check.failures} failed")
    if check.failures:
        print(f"FAIL spare cells: {check.failures} items failed")
        return 1
    print(f"PASS spare cells: {len(spares)} cells in {len(groups)} groups, {len(used)} used, every unit within bounds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
