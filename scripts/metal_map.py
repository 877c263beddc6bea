#!/usr/bin/env python3
"""Bind the cells of a netlist patch to free spare cells of a routed DEF, and write the edits."""

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import footprint, read_def, read_lef_sizes

SPARE = re.compile(r"^(spare_(?:\d+_\d+|ring\d+))_([a-z0-9]+)_(\d+)$")
TIES = ("TIEHI", "TIELO")
BUCKET = 10.0


def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    directions[macro].pop(pin, None)
                    pin = None
                elif words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def read_patch(path):
    cells, moves = [], []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            where = f"{path}:{number}"
            if words[0] == "cell" and len(words) >= 5:
                name, master, unit = words[1:4]
                pins, register = words[4:], None
            elif words[0] == "register" and len(words) >= 6:
                name, master, unit, register = words[1:5]
                pins = words[5:]
            elif words[0] == "move" and len(words) == 4:
                moves.append((words[1], words[2], words[3], where))
                continue
            else:
                sys.exit(f"{where}: cannot read '{line.strip()}'")
            connections = {}
            for item in pins:
                pin, _, net = item.partition("=")
                if not net or pin in connections:
                    sys.exit(f"{where}: bad connection '{item}'")
                connections[pin] = net
            cells.append({"name": name, "master": master, "unit": unit, "register": register,
                          "pins": connections, "where": where})
    names = [cell["name"] for cell in cells]
    if len(set(names)) != len(names):
        sys.exit(f"{path}: a patch cell name is used twice")
    return cells, moves


class Grid:
    def __init__(self, points):
        self.buckets = collections.defaultdict(list)
        for x, y in points:
            self.buckets[(int(x // BUCKET), int(y // BUCKET))].append((x, y))

    def within(self, x, y, reach):
        span = int(math.ceil(reach / BUCKET))
        column, row = int(x // BUCKET), int(y // BUCKET)
        for i in range(column - span, column + span + 1):
            for j in range(row - span, row + span + 1):
                for px, py in self.buckets.get((i, j), ()):
                    if math.hypot(px - x, py - y) <= reach:
                        return True
        return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--reach", type=float, default=15.0, help="um from a cell of the unit")
    parser.add_argument("--used-before", help="TSV of spares taken by earlier changes")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--used", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    directions = read_directions(args.lef)
    design = read_def(args.def_path, sizes[args.site][1])
    components = design["components"]
    pins = collections.defaultdict(dict)
    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            pins[inst][pin] = net
            if directions.get(components[inst][0], {}).get(pin) == "OUTPUT":
                drivers[net] = inst

    def centre(inst):
        left, bottom, right, top = footprint(components[inst], sizes)
        return (left + right) / 2, (bottom + top) / 2

    cells, moves = read_patch(args.patch)
    failures = []
    taken_before = set()
    if args.used_before:
        with open(args.used_before) as stream:
            taken_before = {line.split("\t")[0] for line in stream if line.strip() and not line.startswith(("#", "spare\t"))}

    # the cells of each unit, for reach
    units = {cell["unit"] for cell in cells}
    grids = {}
    for unit in units:
        points = [centre(name) for name, entry in components.items()
                  if name.startswith(unit + "/") and entry[1] is not None]
        if not points:
            sys.exit(f"no placed cell of {unit}")
        grids[unit] = Grid(points)

    # free spares by master
    free = collections.defaultdict(list)
    for name, entry in components.items():
        match = SPARE.match(name)
        if match and name not in taken_before and match.group(2) not in ("tiehi", "tielo"):
            free[entry[0]].append(name)

    # nets of the patch: a net of the layout keeps its name, a register's output is its spare's own net
    register_outputs = {f"{cell['name']}/QN": cell for cell in cells if cell["register"]}
    named = {net for cell in cells for net in cell["pins"].values()} | {move[2] for move in moves}
    new_nets = {net for net in named if net not in TIES and net not in register_outputs and net not in design["nets"]}
    for net in sorted(new_nets):
        sources = [cell["name"] for cell in cells for pin, name in cell["pins"].items()
                   if name == net and directions.get(cell["master"], {}).get(pin) == "OUTPUT"]
        if len(sources) != 1:
            failures.append(f"{args.patch}: new net {net} has {len(sources)} drivers in the patch")
    for cell in cells:
        master_pins = directions.get(cell["master"])
        if not master_pins:
            failures.append(f"{cell['where']}: no master {cell['master']} in the LEFs")
            continue
        inputs = {pin for pin, direction in master_pins.items() if direction == "INPUT"}
        if cell["register"]:
            inputs -= {"CLK", "SE", "SI"}
        given = set(cell["pins"])
        missing = inputs - given
        if missing:
            failures.append(f"{cell['where']}: {cell['name']} leaves {sorted(missing)} unnamed")
        for pin, net in cell["pins"].items():
            if pin not in master_pins:
                failures.append(f"{cell['where']}: {cell['master']} has no pin {pin}")
            elif master_pins[pin] == "OUTPUT" and net in design["nets"]:
                failures.append(f"{cell['where']}: {cell['name']}/{pin} would drive {net}, a net of the layout")
    for inst, pin, net, where in moves:
        if inst not in components:
            failures.append(f"{where}: no instance {inst}")
        elif pin not in pins[inst]:
            failures.append(f"{where}: {inst}/{pin} is on no net")
    if failures:
        print("\n".join(f"FAIL {line}" for line in failures))
        sys.exit(1)

    # anchors: where each net's other ends sit
    placed = {}

    def anchors(cell):
        points = []
        for pin, net in cell["pins"].items():
            if net in TIES:
                continue
            if net in register_outputs:
                owner = register_outputs[net]["name"]
                if owner in placed and owner != cell["name"]:
                    points.append(centre(placed[owner]))
                continue
            if net in design["nets"]:
                if net in drivers:
                    points.append(centre(drivers[net]))
                continue
            for other in cells:
                if other is cell or other["name"] not in placed:
                    continue
                if net in other["pins"].values():
                    points.append(centre(placed[other["name"]]))
            for inst, _, moved, _ in moves:
                if moved == net:
                    points.append(centre(inst))
        for other in cells:
            if other is not cell and other["name"] in placed and \
                    f"{cell['name']}/QN" in other["pins"].values():
                points.append(centre(placed[other["name"]]))
        return points

    def cost(spare, points):
        x, y = centre(spare)
        return sum(abs(x - px) + abs(y - py) for px, py in points)

    def candidates(cell, taken):
        found = []
        for spare in free.get(cell["master"], []):
            if spare in taken:
                continue
            if cell["register"] and SPARE.match(spare).group(1).startswith("spare_ring"):
                continue
            if grids[cell["unit"]].within(*centre(spare), args.reach):
                found.append(spare)
        return found

    # greedy in order of known anchors, then one pass with every other cell bound
    pending = list(cells)
    while pending:
        pending.sort(key=lambda cell: -len(anchors(cell)))
        cell = pending.pop(0)
        points = anchors(cell)
        options = candidates(cell, set(placed.values()))
        if not options:
            print(f"FAIL no free {cell['master']} within {args.reach:g} um of {cell['unit']} for {cell['name']}")
            sys.exit(1)
        placed[cell["name"]] = min(options, key=lambda spare: (cost(spare, points), spare))
    for cell in cells:
        del placed[cell["name"]]
        points = anchors(cell)
        options = candidates(cell, set(placed.values()))
        placed[cell["name"]] = min(options, key=lambda spare: (cost(spare, points), spare))

    # edits, in the router's Tcl
    def net_of(cell, net):
        spare = placed[cell["name"]]
        if net in TIES:
            return f"{SPARE.match(spare).group(1)}_{net.lower()}_net"
        if net in register_outputs:
            return pins[placed[register_outputs[net]["name"]]]["QN"]
        return net

    lines = ["set block [ord::get_db_block]", ""]
    lines.append("proc patch_net {block name create} {")
    lines.append("    set net [$block findNet $name]")
    lines.append("    if {$net eq \"NULL\"} {")
    lines.append("        if {!$create} {")
    lines.append("            fail \"no net $name in the layout\"")
    lines.append("        }")
    lines.append("        set net [odb::dbNet_create $block $name]")
    lines.append("    }")
    lines.append("    return $net")
    lines.append("}")
    lines.append("")
    lines.append("proc patch_pin {block inst_name pin net} {")
    lines.append("    set inst [$block findInst $inst_name]")
    lines.append("    if {$inst eq \"NULL\"} {")
    lines.append("        fail \"no instance $inst_name in the layout\"")
    lines.append("    }")
    lines.append("    set iterm [$inst findITerm $pin]")
    lines.append("    set kept [$inst isDoNotTouch]")
    lines.append("    $inst setDoNotTouch 0")
    lines.append("    set old [$iterm getNet]")
    lines.append("    if {$old ne \"NULL\"} {")
    lines.append("        set old_kept [$old isDoNotTouch]")
    lines.append("        $old setDoNotTouch 0")
    lines.append("        $iterm disconnect")
    lines.append("        $old setDoNotTouch $old_kept")
    lines.append("        lappend ::patch_nets [$old getName]")
    lines.append("    }")
    lines.append("    set net_kept [$net isDoNotTouch]")
    lines.append("    $net setDoNotTouch 0")
    lines.append("    $iterm connect $net")
    lines.append("    $net setDoNotTouch $net_kept")
    lines.append("    $inst setDoNotTouch $kept")
    lines.append("    lappend ::patch_nets [$net getName]")
    lines.append("}")
    lines.append("")
    lines.append("set ::patch_nets {}")
    for cell in cells:
        spare = placed[cell["name"]]
        lines.append(f"# {cell['name']}")
        for pin, net in sorted(cell["pins"].items()):
            if cell["register"] and pin == "QN":
                continue
            target = net_of(cell, net)
            if pins[spare].get(pin) == target:
                continue
            create = "1" if target in new_nets else "0"
            lines.append(f"patch_pin $block {{{spare}}} {pin} [patch_net $block {{{target}}} {create}]")
    for inst, pin, net, _ in moves:
        lines.append(f"# {inst}/{pin}")
        lines.append(f"patch_pin $block {{{inst}}} {pin} [patch_net $block {{{net}}} 1]")
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    with open(args.used, "w") as stream:
        stream.write("spare\tmaster\tpatch_cell\n")
        for cell in cells:
            stream.write(f"{placed[cell['name']]}\t{cell['master']}\t{cell['name']}\n")
    with open(args.registers, "w") as stream:
        stream.write("spare\tregister\tphase\n")
        for cell in cells:
            if cell["register"]:
                stream.write(f"{placed[cell['name']]}\t{cell['register']}\tsame\n")

    with open(args.report, "w") as stream:
        total = 0.0
        for cell in cells:
            spare = placed[cell["name"]]
            points = anchors(cell)
            length = cost(spare, points)
            total += length
            x, y = centre(spare)
            stream.write(f"{cell['name']:20s} {spare:24s} {cell['unit']:11s} ({x:7.3f}, {y:7.3f}) "
                         f"{len(points)} ends, {length:7.1f} um\n")
        stream.write(f"cells {len(cells)}, moved pins {len(moves)}, new nets {len(new_nets)}, "
                     f"Manhattan length to the ends {total:.1f} um\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
