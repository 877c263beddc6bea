#!/usr/bin/env python3
"""Share of flops whose clock comes from a clock gate, against the specification's floor."""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist

KIT_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
MAX_DEPTH = 64


def unit_of(path):
    return path.split("/")[0].split(".")[0] if ("/" in path or "." in path) else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--min-pct", type=float, default=90.0)
    parser.add_argument("--macros", default=os.environ.get("MACROS"),
                        help="macro cell names or patterns, blank separated (default: $MACROS, else those of "
                        "$DESIGN_FILE or design.json)")
    parser.add_argument("--top")
    parser.add_argument("--list", type=int, default=0, metavar="N", help="print N ungated flops")
    args = parser.parse_args()
    macros = check_netlist.macro_names(args.macros)

    try:
        netlist = check_netlist.read(args.netlist, args.top)
    except (check_netlist.NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"check_gating: {error}")
        print("FAIL gated flop share: netlist not read")
        return 1

    # drivers of every net
    drivers = collections.defaultdict(list)
    unknown = collections.Counter()
    for index, (path, cell, pins) in enumerate(netlist.cells):
        match = KIT_CELL.match(cell)
        if match:
            outputs = [pin for pin in pins if pin in KIT_OUTPUTS]
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            outputs = [pin for pin in pins if pin.endswith("_out")]
        else:
            unknown[cell] += 1
            continue
        for pin in outputs:
            for number in pins[pin]:
                drivers[netlist.find(number)].append((index, pin))
    for port, (direction, numbers) in netlist.ports.items():
        if direction in ("input", "inout"):
            for number in numbers:
                drivers[netlist.find(number)].append((None, port))
    if unknown:
        for cell, count in unknown.most_common(10):
            print(f"check_gating: {count} instances of {cell}, neither a kit cell nor a listed macro")
        print("FAIL gated flop share: unknown cells")
        return 1

    # clock source of one net, through buffers and inverters
    def source(number):
        for _ in range(MAX_DEPTH):
            constant = netlist.constant(number)
            if constant:
                return f"constant {constant}"
            found = drivers.get(netlist.find(number), [])
            if len(found) != 1:
                return "no driver" if not found else "several drivers"
            index, pin = found[0]
            if index is None:
                return f"port {pin}"
            path, cell, pins = netlist.cells[index]
            base = KIT_CELL.match(cell).group("base") if KIT_CELL.match(cell) else cell
            if CLOCK_GATE.match(base):
                enable = [netlist.constant(bit) for bit in pins.get("ENA", [])]
                if enable == ["1'b1"]:
                    return "clock gate with its enable tied high"
                return "gate"
            if not CLOCK_BUFFER.match(base) or len(pins.get("A", [])) != 1:
                return f"{base} output"
            number = pins["A"][0]
        return "a loop of buffers"

    flops = collections.Counter()
    latches = 0
    causes = collections.Counter()
    units = collections.Counter()
    ungated = []
    cache = {}
    for path, cell, pins in netlist.cells:
        match = KIT_CELL.match(cell)
        if not match:
            continue
        base = match.group("base")
        if LATCH.match(base):
            latches += 1
            continue
        if not FLOP.match(base):
            continue
        flops[cell] += 1
        clock = pins.get("CLK", [])
        if len(clock) != 1:
            cause = "clock pin unconnected"
        else:
            root = netlist.find(clock[0])
            if root not in cache:
                cache[root] = source(clock[0])
            cause = cache[root]
        if cause != "gate":
            causes[cause] += 1
            units[unit_of(path)] += 1
            ungated.append((path, cause))

    total = sum(flops.values())
    if total == 0:
        print("FAIL gated flop share: no flops in the netlist")
        return 1
    gated = total - len(ungated)
    share = 100.0 * gated / total
    print(f"flops {total}: " + ", ".join(f"{cell} {count}" for cell, count in flops.most_common()))
    print(f"latches not counted: {latches}")
    print(f"gated {gated}, ungated {len(ungated)}")
    for cause, count in causes.most_common():
        print(f"  ungated, clock from {cause}: {count}")
    for unit, count in units.most_common(12):
        print(f"  ungated in {unit}: {count}")
    for path, cause in ungated[:args.list]:
        print(f"  {path}: {cause}")
    print(f"FIGURE gated_flop_share_pct {share:.2f}")
    if share >= args.min_pct:
        print(f"PASS gated flop share {share:.2f}% at least {args.min_pct:g}%")
        return 0
    print(f"FAIL gated flop share {share:.2f}% below {args.min_pct:g}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
