#!/usr/bin/env python3
"""Port timing of the hand-off views in a top of one instance, against the block's own figures of the same corner."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# functional port budgets, in ps
BUDGETS = [
    ("stream inputs", "input", ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tlast", "m_axis_tready"], "clk", 450, 0),
    ("stream outputs", "output", ["s_axis_tready", "m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast"], "clk", 450, 0),
    ("ring inputs", "input", ["ring_in_data*", "ring_in_valid"], "ring_clk", 5000, 0),
    ("ring outputs", "output", ["ring_out_data*", "ring_out_valid"], "ring_clk", 5000, 0),
    ("scan inputs", "input", ["scan_in*"], "clk", 100, 0),
    ("scan outputs", "output", ["scan_out*"], "clk", 100, 0),
    ("core reset", "input", ["rst_n"], "clk", 0, 0),
    ("ring reset", "input", ["ring_rst_n"], "ring_clk", 0, 0),
]
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOP_COMMANDS = ("set_units", "create_clock", "set_clock_uncertainty", "set_clock_latency", "set_propagated_clock",
                "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_driving_cell",
                "set_load", "set_timing_derate")
TIMEOUT_S = 600


class ViewError(Exception):
    pass


def read_text(path, what):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ViewError(f"the {what} {path} is missing or empty")
    with open(path) as source:
        return source.read()


def lef_pins(text, design):
    match = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not match:
        raise ViewError(f"the LEF has no macro {design}")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", match.group(1), re.M | re.S):
        use = re.search(r"\bUSE (\w+)", body)
        direction = re.search(r"\bDIRECTION (\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        if not direction:
            raise ViewError(f"LEF pin {name} has no direction")
        pins[name] = direction.group(1).lower()
    return pins


def liberty_pins(text, design):
    """Bit pins of the design's cell with their direction, inherited from the bus where a pin has none."""
    start = re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)\s*\{{", text)
    if not start:
        raise ViewError(f"the Liberty has no cell {design}")
    pins = {}
    stack = []
    pending = None
    for token in re.finditer(r"\b(bus|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{|direction\s*:\s*(\w+)\s*;|\{|\}",
                             text[start.end():]):
        if token.group(1):
            stack.append([token.group(1), token.group(2), None])
        elif token.group(3):
            if stack:
                stack[-1][2] = token.group(3)
        elif token.group(0) == "{":
            stack.append(["group", None, None])
        else:
            if not stack:
                break
            kind, name, direction = stack.pop()
            if kind == "pin":
                inherited = [entry[2] for entry in stack if entry[0] == "bus" and entry[2]]
                pins[name] = direction or (inherited[-1] if inherited else None)
    if not pins:
        raise ViewError("the Liberty cell has no pins")
    return pins


def sdc_commands(text):
    commands = []
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        pending = f"{pending} {stripped}" if pending else stripped
        if pending.endswith("\\"):
            pending = pending[:-1]
            continue
        commands.append(pending)
        pending = ""
    return commands


def ports_of(command):
    names = []
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", command):
        names += (braced or bare).split()
    return names


def shipped_delays(commands):
    """{(port, kind, side): (clock, ps)} of the shipped SDC's port delays."""
    delays = {}
    for command in commands:
        match = re.match(r"set_(input|output)_delay (\S+) .*-clock \[get_clocks \{(\S+)\}\]", command)
        if not match:
            continue
        sides = [side for side in ("max", "min") if f" -{side} " in f" {command} "] or ["max", "min"]
        for port in ports_of(command):
            for side in sides:
                delays[(port, match.group(1), side)] = (match.group(3), float(match.group(2)))
    return delays


def budget_of(port, direction):
    for row in BUDGETS:
        if row[1] == direction and any(fnmatch.fnmatchcase(port, pattern) for pattern in row[2]):
            return row
    return None


def top_netlist(design, pins):
    buses = {}
    for name, direction in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, [direction, []])
        if entry[0] != direction:
            raise ViewError(f"the bits of {base} differ in direction")
        if index is not None:
            entry[1].append(index)
    declarations = []
    for base, (direction, indices) in sorted(buses.items()):
        if indices and sorted(indices) != list(range(len(indices))):
            raise ViewError(f"the bits of {base} are not 0 to {len(indices) - 1}")
        width = f" [{len(indices) - 1}:0]" if indices else ""
        declarations.append(f"  {direction}{width} {base}")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(buses))
    return (f"module {design}_top (\n" + ",\n".join(declarations) + "\n);\n"
            f"  {design} u_block (\n{connections}\n  );\nendmodule\n")


def slack(text):
    return None if text.upper() in ("INF", "-INF") else float(text)


def read_figures(path):
    figures = {}
    for line in read_text(path, "block's figures").splitlines():
        fields = line.split("\t")
        if len(fields) != 6:
            raise ViewError(f"{path}: unreadable line '{line}'")
        if fields[1] == "clock":
            continue
        figures[fields[0]] = (fields[1], slack(fields[2]), slack(fields[3]), fields[4] == "1", fields[5] == "1")
    return figures


def run_top(args, out, netlist, constraints, liberty, lef):
    script = os.path.join(out, "top.tcl")
    with open(os.path.join(out, "top.v"), "w") as file:
        file.write(netlist)
    with open(os.path.join(out, "top.sdc"), "w") as file:
        file.write(constraints)
    with open(script, "w") as file:
        file.write(f"""read_lef {{{args.tech_lef}}}
read_lef {{{lef}}}
read_liberty {{{args.driver_lib}}}
read_liberty {{{liberty}}}
read_verilog {{{os.path.join(out, "top.v")}}}
link_design {args.design}_top
puts "SDC-READ-BEGIN"
if {{[catch {{read_sdc {{{os.path.join(out, "top.sdc")}}}}} message]}} {{
    puts "SDC-READ-ERROR $message"
    exit 1
}}
puts "SDC-READ-END"
foreach port [get_ports *] {{
    set slacks "[get_property $port slack_max] [get_property $port slack_min]"
    puts "PORT [get_full_name $port] [get_property $port direction] $slacks"
}}
report_checks -path_delay min_max -group_path_count 4 -digits 2
""")
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ViewError(f"the timer did not run: {error}")
    text = result.stdout + result.stderr
    with open(os.path.join(out, "top.log"), "w") as log:
        log.write(text)
    lines = text.splitlines()
    errors = [line for line in lines if re.match(r"SDC-READ-ERROR|\[ERROR|Error:", line)]
    if errors:
        raise ViewError(f"the timer failed: {errors[0]}")
    if "SDC-READ-BEGIN" not in lines or "SDC-READ-END" not in lines:
        raise ViewError(f"the timer stopped before the constraints were read (exit {result.returncode})")
    inside = lines[lines.index("SDC-READ-BEGIN") + 1:lines.index("SDC-READ-END")]
    warnings = [line for line in inside if re.search(r"warning", line, re.IGNORECASE)]
    if warnings:
        raise ViewError(f"the top's constraints gave a warning: {warnings[0]}")
    ports = {}
    for line in lines:
        if line.startswith("PORT "):
            fields = line.split()
            if len(fields) != 5:
                raise ViewError(f"unparsed line '{line}'")
            ports[fields[1]] = (fields[2], slack(fields[3]), slack(fields[4]))
    return ports


def top_constraints(commands, pins, clock_pins, held_pins, faults):
    # The model's clock-to-output arcs are cell delays that the top derates, and its checks hold the block's
    # own derates already. The derates of the SRAM cells have nothing to act on in the top.
    lines = [command for command in commands if command.startswith(TOP_COMMANDS) and "get_lib_cells" not in command]
    clocks = set(re.findall(r"create_clock -name (\S+)", "\n".join(lines)))
    shipped = shipped_delays(commands)
    for name, direction in sorted(pins.items()):
        if name in clock_pins or name in held_pins:
            continue
        row = budget_of(name, direction)
        if row is None:
            faults.append(f"{name}: no budget for this {direction}")
            continue
        port_clock = f"{row[3]}_ports"
        if port_clock not in clocks:
            faults.append(f"{name}: the shipped SDC has no clock {port_clock}")
            continue
        for side, value in (("max", row[4]), ("min", row[5])):
            lines.append(f"set_{direction}_delay {value} -clock [get_clocks {{{port_clock}}}] -{side} -add_delay "
                         f"[get_ports {{{name}}}]")
            if shipped.get((name, direction, side)) != (port_clock, float(value)):
                faults.append(f"{name}: the shipped SDC gives {shipped.get((name, direction, side))} "
                              f"as {side} {direction} delay, the budget is {value} ps at {port_clock}")
    return "\n".join(lines) + "\n"


def judge(figures, ports, pins, clock_pins, held_pins, limits, faults):
    """Rows of the port table. A setup figure that a max-delay exception bounds in the block is not compared,
    because the model holds the clock latency inside its arcs, where -ignore_clock_latency can't take it out."""
    optimism, pessimism = limits
    rows = []
    for name, direction in sorted(pins.items()):
        if name in clock_pins or name in held_pins:
            continue
        row = budget_of(name, direction)
        if row is None:
            continue
        if name not in figures:
            faults.append(f"{name}: not in the block's figures")
            continue
        if name not in ports:
            faults.append(f"{name}: not a port of the top")
            continue
        _, own_setup, own_hold, sram, bound = figures[name]
        _, top_setup, top_hold = ports[name]
        for side, own, top in (("setup", own_setup, top_setup), ("hold", own_hold, top_hold)):
            if own is not None and top is None:
                faults.append(f"{name} {side}: unconstrained in the top, {own:.1f} ps in the block")
            elif own is None and top is not None:
                faults.append(f"{name} {side}: {top:.1f} ps in the top, unconstrained in the block")
            elif own is None or (side == "setup" and bound):
                continue
            elif top < 0:
                faults.append(f"{name} {side}: {top:.1f} ps in the top")
            elif top - own > optimism:
                faults.append(f"{name} {side}: {top:.1f} ps in the top, {top - own:.1f} over the block's {own:.1f}")
            elif own - top > pessimism:
                faults.append(f"{name} {side}: {top:.1f} ps in the top, {own - top:.1f} under the block's {own:.1f}")
        rows.append((row[0], name, own_setup, top_setup, own_hold, top_hold, sram, bound))
    return rows


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "unconstrained" if value is None else f"{value:.1f}"


def report(rows, out, corner):
    with open(os.path.join(out, "ports.tsv"), "w") as table:
        table.write("group\tport\tblock_setup_ps\tviews_setup_ps\tblock_hold_ps\tviews_hold_ps\tsram\tbound\n")
        for row in rows:
            table.write("\t".join([row[0], row[1]] + [show(value) for value in row[2:6]]
                                  + [str(int(flag)) for flag in row[6:]]) + "\n")

    # worst of each group, with the ports under a max-delay exception apart
    groups = []
    for row in rows:
        if (row[0], row[7]) not in groups:
            groups.append((row[0], row[7]))
    if groups:
        print(f"{'ports':24} {'setup block':>13} {'setup views':>13} {'hold block':>13} {'hold views':>13}")
    for group, bound in groups:
        members = [row for row in rows if (row[0], row[7]) == (group, bound)]
        label = f"{group}, bounded" if bound and len(members) < sum(row[0] == group for row in rows) else group
        notes = ["SRAM paths, estimate"] if any(row[6] for row in members) else []
        if bound:
            notes.append("setup under a max-delay exception, not compared")
        shown = [show(worst(row[index] for row in members)) for index in (2, 3, 4, 5)]
        print(f"{label:24} " + " ".join(f"{value:>13}" for value in shown)
              + (f"  ({'; '.join(notes)})" if notes else ""))

    differences = [top - own for row in rows
                   for own, top, compared in ((row[2], row[3], not row[7]), (row[4], row[5], True))
                   if compared and own is not None and top is not None]
    if differences:
        print(f"FIGURE views_{corner} port slack, views less block: "
              f"{min(differences):+.1f} to {max(differences):+.1f} ps over {len(differences)} checks")


def main():
    platform = os.environ.get("PLATFORM_DIR", os.environ.get("FLOW_HOME", "/opt/orfs/flow") + "/platforms/asap7")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--corner", required=True, choices=sorted(KIT_CORNERS))
    parser.add_argument("--design", default=os.environ.get("DESIGN", "fennel_lfe"))
    parser.add_argument("--liberty", help="the block's Liberty (default: the view of the corner)")
    parser.add_argument("--figures", help="the block's own port slacks (default: those the views were written with)")
    parser.add_argument("--tech-lef", default=os.environ.get(
        "TECH_LEF", f"{platform}/lef/asap7_tech_1x_201209.lef"))
    parser.add_argument("--driver-lib", help="Liberty of the port drivers (default: the kit's RVT buffers)")
    parser.add_argument("--optimism", type=float, default=5.0,
                        help="most slack, in ps, that the top may show over the block's figure")
    parser.add_argument("--pessimism", type=float, default=5.0,
                        help="most slack, in ps, that the top may show under the block's figure")
    parser.add_argument("--out", help="folder for the top and its log (default: VIEWS/check/CORNER)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not args.driver_lib:
        args.driver_lib = f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{KIT_CORNERS[args.corner]}_nldm_220122.lib.gz"
    out = args.out or os.path.join(args.views, "check", args.corner)
    os.makedirs(out, exist_ok=True)

    lef = os.path.join(args.views, f"{args.design}.lef")
    liberty = args.liberty or os.path.join(args.views, f"{args.design}_{args.corner}.lib")
    sdc = os.path.join(args.views, f"{args.design}_func_{args.corner}.sdc")
    figures_path = args.figures or os.path.join(args.views, "work", f"func_{args.corner}.ports")
    faults = []
    try:
        for path, what in ((args.tech_lef, "technology LEF"), (args.driver_lib, "driver Liberty")):
            if not os.path.isfile(path):
                raise ViewError(f"the {what} {path} is missing")
        physical = lef_pins(read_text(lef, "LEF view"), args.design)
        timed = liberty_pins(read_text(liberty, "Liberty view"), args.design)
        commands = sdc_commands(read_text(sdc, "SDC view"))
        figures = read_figures(figures_path)
        for name in sorted(set(physical) ^ set(timed)):
            faults.append(f"pin {name} is in the {'LEF' if name in physical else 'Liberty'} view only")
        for name in sorted(set(physical) & set(timed)):
            if physical[name] != timed[name]:
                faults.append(f"pin {name} is {physical[name]} in the LEF, {timed[name]} in the Liberty")
        if faults:
            raise ViewError("the LEF and Liberty views disagree")
        clock_pins = {port for command in commands if command.startswith("create_clock") for port in ports_of(command)}
        held_pins = {port for command in commands if command.startswith("set_case_analysis")
                     for port in ports_of(command)}
        constraints = top_constraints(commands, timed, clock_pins, held_pins, faults)
        ports = run_top(args, out, top_netlist(args.design, timed), constraints, liberty, lef)
        rows = judge(figures, ports, timed, clock_pins, held_pins, (args.optimism, args.pessimism), faults)
    except (OSError, ViewError) as error:
        faults.append(str(error))
        rows = []

    if not rows and not faults:
        faults.append("no port was timed")
    report(rows, out, args.corner)
    for fault in faults[:20]:
        print(f"check_views: {fault}")
    if faults:
        print(f"FAIL views {args.corner}: {len(faults)} faults")
        return 1
    print(f"PASS views {args.corner}: {len(rows)} ports timed in the top as in the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
