#!/usr/bin/env python3
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fake)")


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit("FAIL eco cone: no module in " + path)
    body = module.group(3)
    ports = set()
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(x) for x in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", connections, re.S):
            if net.startswith("{"):
                bits = [net_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_name(net)
        instances[net_name(name)] = (master, pins)
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M)
    return ports, instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="instance name of the register")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of the new cells and nets")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    ports, instances, assigns = read_netlist(args.netlist)
    if assigns:
        sys.exit(f"FAIL eco cone: the netlist holds {len(assigns)} assign statements, which this script does not follow")

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            sys.exit(f"FAIL eco cone: no LEF for {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"FAIL eco cone: {master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in drivers:
                    sys.exit(f"FAIL eco cone: net {net} has two drivers")
                drivers[net] = (name, pin)

    if args.register not in instances:
        sys.exit(f"FAIL eco cone: no register {args.register} in {args.netlist}")
    master, pins = instances[args.register]
    if args.pin not in pins:
        sys.exit(f"FAIL eco cone: {args.register} has no pin {args.pin}")
    root = pins[args.pin]

    # walk back to registers, ports and constants
    cells = []
    boundary = {}
    seen = set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            boundary[net] = ("port", net, "")
            continue
        if net in ("1'b0", "1'b1") or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            sys.exit(f"FAIL eco cone: constant {net} in the cone")
        if net not in drivers:
            sys.exit(f"FAIL eco cone: net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if SEQUENTIAL.match(master):
            boundary[net] = ("pin", name, pin)
            continue
        cells.append(name)
        for input_pin, input_net in pins.items():
            if directions[master][input_pin] == "INPUT":
                stack.append(input_net)

    # new names: cells and internal nets get a prefix, boundary nets are found in the layout by their driver
    cells.sort()
    internal = {}
    for index, name in enumerate(cells):
        master, pins = instances[name]
        outputs = [pin for pin in pins if directions[master][pin] == "OUTPUT"]
        for pin in outputs:
            # a cell with two outputs (a full adder's CON and SN) names each net by its pin
            suffix = f"_{pin}" if len(outputs) > 1 else ""
            internal[pins[pin]] = f"{args.prefix}net_{index}{suffix}"
    with open(args.tcl, "w") as tcl:
        tcl.write(f"set cone_register {{{args.register}}}\n")
        tcl.write(f"set cone_root_net {internal.get(root, '')}\n")
        tcl.write("set cone_boundary {\n")
        for net in sorted(boundary):
            kind, owner, pin = boundary[net]
            tcl.write(f"    {{{{{net}}} {kind} {{{owner}}} {pin}}}\n")
        tcl.write("}\n")
        tcl.write("set cone_cells {\n")
        for index, name in enumerate(cells):
            master, pins = instances[name]
            connections = []
            for pin, net in sorted(pins.items()):
                if net in internal:
                    connections.append(f"{pin} {{{internal[net]}}} internal")
                else:
                    connections.append(f"{pin} {{{net}}} boundary")
            tcl.write(f"    {{{args.prefix}{index} {master} {{{name}}} {{{' '.join(connections)}}}}}\n")
        tcl.write("}\n")

    masters = {}
    for name in cells:
        masters[instances[name][0]] = masters.get(instances[name][0], 0) + 1
    with open(args.report, "w") as report:
        report.write(f"register {args.register} pin {args.pin} net {root}\n")
        report.write(f"cells {len(cells)}\n")
        report.write(f"internal_nets {len(internal)}\n")
        report.write(f"boundary_nets {len(boundary)}\n")
        for master in sorted(masters):
            report.write(f"master {master} {masters[master]}\n")
        for net in sorted(boundary):
            kind, owner, pin = boundary[net]
            report.write(f"boundary {kind} {owner} {pin}\n")
    if not cells:
        sys.exit("FAIL eco cone: the cone is empty")
    print(f"cone of {args.register}/{args.pin}: {len(cells)} cells, {len(boundary)} boundary nets")


if __name__ == "__main__":
    main()
