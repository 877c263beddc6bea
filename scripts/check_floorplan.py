#!/usr/bin/env python3
"""Holds a floorplanned and a placed DEF, and the flow's settings, to the floorplan and scan targets."""

import argparse
import collections
import itertools
import os
import re
import sys

WINDOW_PINS = ["s_axis_tvalid", "s_axis_tready"] + [f"s_axis_tdata[{bit}]" for bit in range(64)] + ["s_axis_tlast"]
RESULT_PINS = ["m_axis_tvalid", "m_axis_tready"] + [f"m_axis_tdata[{bit}]" for bit in range(64)] + ["m_axis_tlast"]
SOUTH_PREFIXES = ("ring_", "scan_", "test_mode", "clk", "rst_n")
ALLOWED_ORIENTATIONS = {"N", "FN"}
FLUSH_TOLERANCE = 0.1


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, row_height):
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "wires": []}
    with open(path) as stream:
        text = stream.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(float(value) / design["units"] for value in area.groups())
    scale = design["units"]

    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (float(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count_x * step_x) / scale, y / scale + count_y * row_height))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        cell = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not cell:
            continue
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        x, y, orientation = (float(place.group(1)) / scale, float(place.group(2)) / scale, place.group(3)) if place else (None, None, None)
        design["components"][cell.group(1).replace("\\", "")] = (cell.group(2), x, y, orientation)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and "USE POWER" not in entry and "USE GROUND" not in entry:
            design["pins"][name.group(1).replace("\\", "")] = (
                layer.group(1) if layer else None,
                float(place.group(1)) / scale if place else None,
                float(place.group(2)) / scale if place else None)

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"PLACEMENT.*?\+\s+SOFT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
            if match:
                design["blockages"].append(tuple(float(value) / scale for value in match.groups()))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            if not name:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            design["nets"][name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in connections]
            design["wires"] += [(name.group(1), layer) for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry)]
    return design


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, label, detail=""):
        if condition:
            self.passes += 1
            print(f"PASS  {label}")
        else:
            self.failures += 1
            print(f"FAIL  {label}{': ' + detail if detail else ''}")


def core_box(design):
    if not design["rows"]:
        raise SystemExit("check_floorplan: the DEF has no rows")
    return (min(row[0] for row in design["rows"]), min(row[1] for row in design["rows"]),
            max(row[2] for row in design["rows"]), max(row[3] for row in design["rows"]))


def macros_of(design, sizes, master):
    return sorted((name, entry) for name, entry in design["components"].items() if entry[0] == master)


def footprint(entry, sizes):
    master, x, y, orientation = entry
    width, height = sizes[master]
    if orientation in {"W", "E", "FW", "FE"}:
        width, height = height, width
    return x, y, x + width, y + height


def scan_chains(design, count):
    """Flops of each chain in order, walked from scan_in through buffers, inverters and lockup latches."""
    pins = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins[inst][pin] = net

    # next scan input or scan output reached from a net, across buffers, inverters and lockup latches
    def successors(start, bit):
        found = []
        seen = {start}
        pending = [start]
        while pending:
            net = pending.pop()
            for inst, pin in design["nets"].get(net, []):
                master = design["components"].get(inst, ("",))[0]
                if inst == "PIN" and pin == f"scan_out[{bit}]":
                    found.append(("PIN", pin))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append((inst, pin))
                elif (pin == "A" and re.match(r"(BUF|INV|HB)", master)) or \
                        (pin == "D" and master.startswith("DLL") and inst.startswith("scan_lockup")):
                    following = pins[inst].get("Y") or pins[inst].get("Q")
                    if following and following not in seen:
                        seen.add(following)
                        pending.append(following)
        return found

    chains = []
    for bit in range(count):
        members = []
        reached = False
        net = f"scan_in[{bit}]"
        while True:
            found = successors(net, bit)
            if len(found) != 1:
                break
            inst, pin = found[0]
            if inst == "PIN":
                reached = True
                break
            members.append(inst)
            net = pins[inst].get("QN")
            if net is None or len(members) > len(design["components"]):
                break
        if bit == 0 and not members:
            return None
        chains.append((members, reached))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after floorplan, with the synthesized cells")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    arguments = parser.parse_args()

    environment = {}
    for key in ("DIE_AREA", "CORE_AREA", "CORE_UTILIZATION", "CORE_ASPECT", "SIGNAL_LAYERS", "MACRO_HALO",
                "MACRO_PIN_STRIP", "TECH_LEF", "CELL_LEFS", "MACRO_LEFS", "TAP_CELL", "SCAN_CHAINS"):
        if key not in os.environ:
            raise SystemExit(f"check_floorplan: {key} is not set; run it through make")
        environment[key] = os.environ[key]
    sizes = read_lef_sizes([environment["TECH_LEF"]] + environment["CELL_LEFS"].split() + environment["MACRO_LEFS"].split())
    row_height = sizes[os.environ.get("SITE", "asap7sc7p5t")][1]
    floorplan = read_def(arguments.floorplan, row_height)
    placed = read_def(arguments.placed, row_height)
    check = Check()

    # outline
    die = tuple(float(value) for value in environment["DIE_AREA"].split())
    core = tuple(float(value) for value in environment["CORE_AREA"].split())
    for label, design in (("floorplan", floorplan), ("placed", placed)):
        check.expect(all(abs(got - want) < 0.001 for got, want in zip(design["die"], die)),
                     f"{label} die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um as set",
                     "DEF has ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*design["die"]))
    left, bottom, right, top = core_box(floorplan)
    check.expect(all(abs(got - want) < 0.001 for got, want in zip((left, bottom, right, top), core)),
                 f"rows fill the core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um as set",
                 f"rows span ({left:.3f} {bottom:.3f}) ({right:.3f} {top:.3f})")

    # utilization and aspect
    width, height = right - left, top - bottom
    missing = sorted({entry[0] for entry in floorplan["components"].values() if entry[0] not in sizes})
    check.expect(not missing, "every master has a LEF size", ", ".join(missing[:5]))
    used = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for entry in floorplan["components"].values()
               if entry[0] in sizes and entry[0] != environment["TAP_CELL"])
    target = float(environment["CORE_UTILIZATION"])
    utilization = used / (width * height)
    print(f"FIGURE starting_utilization_pct {100 * utilization:.2f}")
    spare_area = sum(sizes[entry[0]][0] * sizes[entry[0]][1] for cell, entry in placed["components"].items()
                     if cell.startswith("spare_") and entry[0] in sizes)
    print(f"FIGURE starting_utilization_with_spares_pct {100 * (used + spare_area) / (width * height):.2f}")
    check.expect(abs(utilization - target) <= 0.01,
                 f"starting utilization {100 * utilization:.2f}% against {100 * target:.0f}%, at most one point off",
                 f"{used:.1f} um2 of cells and macros in {width * height:.1f} um2 of core")
    aspect = width / height
    check.expect(abs(aspect - float(environment["CORE_ASPECT"])) <= 0.02 and width > height,
                 f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} with the long edge north")

    # macros
    banks = [item for item in macros_of(placed, sizes, "fakeram_256x64") if "win_buf" in item[0]]
    tables = [item for item in macros_of(placed, sizes, "fakeram_256x64") if "psf_eval" in item[0]]
    states = macros_of(placed, sizes, "fakeram7_128x64")
    files = macros_of(placed, sizes, "fakeregfile_32x46")
    check.expect(len(banks) == 2 and len(tables) == 1 and len(states) == 1 and len(files) >= 3,
                 f"macros found: {len(banks)} banks, {len(tables)} table, {len(states)} fit state, {len(files)} lane files")
    macros = banks + tables + states + files
    for name, entry in macros:
        check.expect(entry[3] in ALLOWED_ORIENTATIONS, f"{name} orientation {entry[3]}", "only R0 (N) and MY (FN) keep the M4 supplies crossing the M5 straps")
    for name, entry in banks:
        box = footprint(entry, sizes)
        check.expect(entry[3] == "FN" and abs(box[0] - left) <= FLUSH_TOLERANCE and box[3] > (top + bottom) / 2 - 45,
                     f"{name} on the west edge, mirrored, pins east")
    for name, entry in tables + states:
        box = footprint(entry, sizes)
        check.expect(entry[3] == "N" and abs(box[2] - right) <= FLUSH_TOLERANCE, f"{name} on the east edge, pins west")
    if tables and states:
        check.expect(footprint(tables[0][1], sizes)[1] > footprint(states[0][1], sizes)[3] and
                     footprint(tables[0][1], sizes)[3] > (top + bottom) / 2,
                     "table in the north half, fit state below it")
    for name, entry in files:
        box = footprint(entry, sizes)
        check.expect(abs(box[1] - bottom) <= FLUSH_TOLERANCE, f"{name} on the south edge")
    boxes = [(name, footprint(entry, sizes)) for name, entry in macros]
    overlaps = [(first, second) for index, (first, one) in enumerate(boxes) for second, two in boxes[index + 1:]
                if one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]]
    check.expect(not overlaps, "no macros overlap", str(overlaps[:3]))
    outside = [name for name, box in boxes if box[0] < left - FLUSH_TOLERANCE or box[2] > right + FLUSH_TOLERANCE
               or box[1] < bottom - FLUSH_TOLERANCE or box[3] > top + FLUSH_TOLERANCE]
    check.expect(not outside, "every macro inside the core", ", ".join(outside))

    # keep-outs
    strip = float(environment["MACRO_PIN_STRIP"])
    halo = float(environment["MACRO_HALO"])
    for name, entry in macros:
        box = footprint(entry, sizes)
        face = box[2] if entry[3] == "FN" else box[0]
        covered = [blockage for blockage in placed["blockages"]
                   if abs((blockage[0] if entry[3] == "FN" else blockage[2]) - face) <= FLUSH_TOLERANCE
                   and blockage[1] <= box[1] + FLUSH_TOLERANCE and blockage[3] >= box[3] - FLUSH_TOLERANCE
                   and abs(blockage[2] - blockage[0] - strip) <= FLUSH_TOLERANCE]
        check.expect(bool(covered), f"{name} keeps a {strip} um soft strip on its pin face")
    intruders = []
    macro_names = {name for name, _ in macros}
    unplaced = [cell for cell, entry in placed["components"].items() if entry[1] is None]
    check.expect(not unplaced, "every cell is placed", ", ".join(unplaced[:5]))
    for cell, entry in placed["components"].items():
        master = entry[0]
        if master not in sizes or cell in macro_names or entry[1] is None:
            continue
        x0, y0, x1, y1 = footprint(entry, sizes)
        for name, box in boxes:
            if x0 < box[2] + halo - 0.01 and x1 > box[0] - halo + 0.01 and y0 < box[3] + halo - 0.01 and y1 > box[1] - halo + 0.01:
                intruders.append(f"{cell} at {name}")
                break
    check.expect(not intruders, f"no standard cell within the {halo} um halo of a macro", ", ".join(intruders[:5]))

    # pins
    die_left, die_bottom, die_right, die_top = placed["die"]
    middle = (die_left + die_right) / 2
    missing = [name for name in WINDOW_PINS + RESULT_PINS if name not in placed["pins"] or placed["pins"][name][1] is None]
    check.expect(not missing, "every stream pin is placed", ", ".join(missing[:5]))
    if not missing:
        for names, west, label in ((WINDOW_PINS, True, "window stream"), (RESULT_PINS, False, "result stream")):
            places = [placed["pins"][name] for name in names]
            on_edge = all(abs(y - die_top) <= 0.5 for _, _, y in places)
            in_half = all((x < middle) if west else (x > middle) for _, x, _ in places)
            ordered = all(first[1] < second[1] for first, second in zip(places, places[1:]))
            layers = {layer for layer, _, _ in places}
            check.expect(on_edge and in_half and ordered and layers == {"M5"},
                         f"{label} pins on the {'west' if west else 'east'} half of the north edge, in order, on M5",
                         f"edge {on_edge}, half {in_half}, order {ordered}, layers {sorted(layers)}")
    south = [name for name in placed["pins"] if name.startswith(SOUTH_PREFIXES)]
    off_south = [name for name in south if placed["pins"][name][2] is None or abs(placed["pins"][name][2] - die_bottom) > 0.5]
    check.expect(len(south) >= 40 and not off_south, f"{len(south)} ring, scan, test, clock and reset pins on the south edge", ", ".join(off_south[:5]))
    for name in ("clk", "rst_n"):
        place = placed["pins"].get(name)
        check.expect(place is not None and place[1] is not None and abs(place[1] - middle) <= 0.05 * (die_right - die_left),
                     f"{name} at the centre of the south edge")

    # routing layers
    check.expect(environment["SIGNAL_LAYERS"] == "M1-M7", f"signal layers {environment['SIGNAL_LAYERS']}")
    high = sorted({net for net, layer in placed["wires"] if layer in {"M8", "M9"}})
    check.expect(not high, "no signal wire on M8 or M9", ", ".join(high[:5]))

    # scan
    flops = [(name, entry[0]) for name, entry in placed["components"].items() if re.match(r"(DFF|SDF)", entry[0])]
    plain = [name for name, master in flops if not master.startswith("SDF")]
    check.expect(flops and not plain, f"{len(flops)} flops, all scan flops", ", ".join(plain[:5]))
    latches = [name for name, entry in placed["components"].items() if re.match(r"(DHL|DLL)", entry[0])]
    stray = [name for name in latches if not name.startswith("scan_lockup")]
    check.expect(not stray, f"{len(latches)} latches, all scan lockup latches", ", ".join(stray[:5]))
    driven = [inst for inst, pin in itertools.chain.from_iterable(placed["nets"].values()) if pin == "SE"]
    check.expect(len(driven) >= len(flops), f"{len(driven)} scan enables connected for {len(flops)} scan flops")
    chains = scan_chains(placed, int(environment["SCAN_CHAINS"]))
    if chains is None:
        print("NOTE  chains are not stitched yet, so they were not judged")
    else:
        ends = [bit for bit, (members, end) in enumerate(chains) if not end]
        check.expect(not ends, f"{len(chains)} chains from scan_in to scan_out", ", ".join(f"chain {bit}" for bit in ends))
        members = [name for chain, _ in chains for name in chain]
        missing = sorted({name for name, _ in flops} - set(members))
        repeated = len(members) - len(set(members))
        check.expect(not missing and not repeated, f"{len(set(members))} of {len(flops)} scan flops in a chain",
                     ", ".join(missing[:5]) + (f", {repeated} in two chains" if repeated else ""))
        lengths = [len(chain) for chain, _ in chains]
        check.expect(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
        synchronized = [f"chain {bit}" for bit, (chain, _) in enumerate(chains) if chain and re.search(r"/stage1\$", chain[-1])]
        check.expect(not synchronized, "no chain ends on a synchronizer's first stage", ", ".join(synchronized))

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
