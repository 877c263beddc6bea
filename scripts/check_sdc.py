#!/usr/bin/env python3
"""Shipped SDC that stands alone: standard commands only, read by a plain timer without a fault, and every
port constrained. With --spef and --figures the timer also compares each port's slack with the block's own."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

STANDARD = {
    "create_clock", "create_generated_clock", "current_design", "group_path", "set_case_analysis",
    "set_clock_gating_check", "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive", "set_driving_cell",
    "set_false_path", "set_fanout_load", "set_ideal_latency", "set_ideal_network", "set_ideal_transition",
    "set_input_delay", "set_input_transition", "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero",
    "set_max_capacitance", "set_max_delay", "set_max_fanout", "set_max_time_borrow", "set_max_transition",
    "set_min_delay", "set_min_pulse_width", "set_multicycle_path", "set_output_delay", "set_propagated_clock",
    "set_sense", "set_timing_derate", "set_units",
}
OBJECTS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "get_cells", "get_clocks", "get_lib_cells",
    "get_lib_pins", "get_nets", "get_pins", "get_ports", "list",
}
PORTS = re.compile(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))")
TIMEOUT_S = 900


def logical_lines(text):
    lines = []
    pending = ""
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        pending = f"{pending} {stripped}" if pending else stripped
        if pending.endswith("\\"):
            pending = pending[:-1]
            continue
        lines.append((number, pending))
        pending = ""
    return lines


def outside_braces(command):
    depth = 0
    kept = []
    for character in command:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            kept.append(character)
    return "".join(kept), depth


def text_faults(text):
    faults = []
    for number, command in logical_lines(text):
        words = command.split()
        bare, depth = outside_braces(command)
        if words[0] == "source":
            faults.append(f"line {number}: sources {' '.join(words[1:])}")
        elif words[0] not in STANDARD:
            faults.append(f"line {number}: '{words[0]}' is no standard SDC command")
        if depth != 0:
            faults.append(f"line {number}: unbalanced braces")
        if "$" in bare:
            faults.append(f"line {number}: a Tcl variable")
        for inner in re.findall(r"\[\s*([^\s\]]+)", bare):
            if inner not in OBJECTS:
                faults.append(f"line {number}: '[{inner}' is no SDC object query")
    return faults


def ports_named(text, commands):
    names = set()
    for _, command in logical_lines(text):
        if command.split()[0] in commands:
            for braced, bare in PORTS.findall(command):
                names.update((braced or bare).split())
    return names


def run_timer(sdc, args, work):
    stem = os.path.join(work, os.path.basename(sdc) + ".check")
    script = stem + ".tcl"
    libraries = " ".join(f"{{{path}}}" for path in args.liberty.split())
    with open(script, "w") as out:
        out.write(f"""foreach library [list {libraries}] {{ read_liberty $library }}
read_verilog {{{args.netlist}}}
link_design {args.top}
""")
        if args.spef:
            out.write(f"read_spef {{{args.spef}}}\n")
        out.write(f"""puts "SDC-READ-BEGIN"
if {{[catch {{read_sdc {{{sdc}}}}} message]}} {{
    puts "SDC-READ-ERROR $message"
    exit 1
}}
puts "SDC-READ-END"
foreach port [get_ports *] {{
    set slacks "[get_property $port slack_max] [get_property $port slack_min]"
    puts "PORT [get_full_name $port] [get_property $port direction] $slacks"
}}
""")
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", script],
                                capture_output=True, text=True, timeout=TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, [f"the plain timer did not run: {error}"]
    with open(stem + ".log", "w") as log:
        log.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    faults = [line for line in lines if line.startswith("SDC-READ-ERROR")]
    if "SDC-READ-BEGIN" not in lines or "SDC-READ-END" not in lines:
        faults.append(f"the plain timer stopped before the SDC was read (exit {result.returncode})")
        return None, faults
    inside = lines[lines.index("SDC-READ-BEGIN") + 1:lines.index("SDC-READ-END")]
    faults += [f"plain timer: {line}" for line in inside if re.search(r"warning|error", line, re.IGNORECASE)]
    ports = {}
    for line in lines:
        if line.startswith("PORT "):
            fields = line.split()
            if len(fields) != 5:
                faults.append(f"unparsed line '{line}'")
                continue
            ports[fields[1]] = (fields[2], fields[3], fields[4])
    if not ports:
        faults.append("the plain timer listed no ports")
    return ports, faults


def read_figures(path):
    figures = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ValueError(f"{path}: unreadable line '{line.strip()}'")
            if fields[1] != "clock":
                figures[fields[0]] = (fields[1], fields[2], fields[3])
    return figures


def slack(text):
    return None if text in ("INF", "-INF", "inf", "-inf") else float(text)


def compare(ports, figures, held, tolerance):
    """Faults where the shipped SDC leaves a check out, adds one, or is more optimistic than the block's figure."""
    faults = []
    differences = {"input": [], "output": []}
    for name, (direction, setup, hold) in sorted(figures.items()):
        if name in held:
            continue
        if name not in ports:
            faults.append(f"{name}: not in the netlist")
            continue
        for side, own, timed in (("setup", setup, ports[name][1]), ("hold", hold, ports[name][2])):
            own, timed = slack(own), slack(timed)
            if (own is None) != (timed is None):
                faults.append(f"{name} {side}: {timed} with the shipped SDC, {own} in the block's figures")
            elif own is not None:
                differences.setdefault(direction, []).append(timed - own)
                if timed - own > tolerance:
                    faults.append(f"{name} {side}: {timed:.1f} ps with the shipped SDC, "
                                  f"{timed - own:.1f} more than the block's {own:.1f}")
    return faults, differences


def check(sdc, args):
    try:
        text = open(sdc).read()
    except OSError as error:
        return [f"{error}"]
    faults = text_faults(text)
    if faults:
        return faults

    if args.work:
        os.makedirs(args.work, exist_ok=True)
        ports, faults = run_timer(sdc, args, args.work)
    else:
        with tempfile.TemporaryDirectory() as work:
            ports, faults = run_timer(sdc, args, work)
    if faults:
        return faults

    clocks = ports_named(text, {"create_clock", "create_generated_clock"})
    held = ports_named(text, {"set_case_analysis"})
    inputs = ports_named(text, {"set_input_delay"})
    outputs = ports_named(text, {"set_output_delay"})
    for name, (direction, _, _) in sorted(ports.items()):
        if direction == "input" and name not in clocks | held | inputs:
            faults.append(f"input {name} has no input delay, clock or case analysis")
        elif direction == "output" and name not in outputs:
            faults.append(f"output {name} has no output delay")
    if faults or not args.figures:
        return faults

    try:
        figures = read_figures(args.figures)
    except (OSError, ValueError) as error:
        return [f"{error}"]
    faults, differences = compare(ports, figures, held, args.tolerance)
    for direction, values in sorted(differences.items()):
        if values:
            print(f"FIGURE {os.path.basename(sdc)} {direction} slack, shipped SDC less block: "
                  f"{min(values):+.1f} to {max(values):+.1f} ps over {len(values)} checks")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="Liberty files, blank separated")
    parser.add_argument("--top", default=os.environ.get("DESIGN", "fennel_lfe"))
    parser.add_argument("--spef")
    parser.add_argument("--figures", help="the block's own port slacks of this mode and corner (TSV)")
    parser.add_argument("--tolerance", type=float, default=10.0,
                        help="most slack, in ps, that the shipped SDC may show over the block's figure")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--work", help="folder for the timer's script and log (default: a temporary one)")
    args = parser.parse_args()
    if args.figures and not args.spef:
        parser.error("--figures needs --spef")

    failed = 0
    for sdc in args.sdc:
        faults = check(sdc, args)
        for fault in faults[:20]:
            print(f"check_sdc: {sdc}: {fault}")
        if faults:
            print(f"FAIL sdc {sdc}: {len(faults)} faults")
            failed += 1
        else:
            print(f"PASS sdc {sdc}: stands alone")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
