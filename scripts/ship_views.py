#!/usr/bin/env python3
"""Hand-off views of one mode and corner from a views session: the stand-alone SDC, and the Liberty with its
estimates marked."""

import argparse
import re
import sys

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path")
PORT_DELAYS = ("set_input_delay", "set_output_delay")
CLOCKS = ("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_clock_latency")
OBJECTS = re.compile(r"get_(?:clocks|ports|pins|cells|nets)\s+(?:\{([^}]*)\}|([^\s\]]+))")
OPTION = re.compile(r"\s(-(?:rise_|fall_)?(?:from|to|through))\s")
REFERENCE = re.compile(r"\s-reference_pin \[get_pins \{[^}]*\}\]")
OBJECT_CLOCKS = re.compile(r"get_clocks \{([^}]*)\}")


class ShipError(Exception):
    pass


def commands(text):
    """Logical commands of an SDC text, each with the comment block above it. A block holds for every
    command after it up to a blank line or the next comment."""
    found = []
    block = []
    attached = False
    pending = ""
    for line in text.splitlines():
        stripped = line.strip()
        if pending or (stripped and not stripped.startswith("#")):
            part = stripped.rstrip("\\").strip()
            pending = f"{pending} {part}" if pending else part
            if not stripped.endswith("\\"):
                found.append((pending, block))
                attached = True
                pending = ""
        elif not stripped:
            block, attached = [], False
        else:
            if attached:
                block, attached = [], False
            block = block + [stripped]
    if pending:
        raise ShipError("the text ends inside a continued line")
    return found


def signature(command):
    """Name, flags and the objects after each -from, -through and -to of an exception."""
    words = command.split()
    flags = frozenset(word for word in words[1:] if word.startswith("-") and not OPTION.match(f" {word} "))
    points = {}
    cuts = [(match.start(), match.group(1)) for match in OPTION.finditer(command)]
    for index, (start, option) in enumerate(cuts):
        end = cuts[index + 1][0] if index + 1 < len(cuts) else len(command)
        names = set()
        for braced, bare in OBJECTS.findall(command[start:end]):
            names.update(name.replace("\\", "") for name in (braced or bare).split())
        points[option] = frozenset(names)
    return words[0], flags, points


def covers(written, source):
    """True where a written exception holds all that a source exception named."""
    name, flags, points = written
    source_name, source_flags, source_points = source
    if name != source_name or flags != source_flags or set(points) != set(source_points):
        return False
    return all(source_points[option] <= points[option] for option in points)


def with_copies(found, port_clock):
    names = []
    for name in found.group(1).split():
        names += [name, port_clock[name]] if name in port_clock else [name]
    return "get_clocks {" + " ".join(names) + "}"


def read_latencies(path):
    latencies = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise ShipError(f"{path}: unreadable line '{line.strip()}'")
            clock, pin, early, late = fields
            latencies[clock] = (pin, float(early), float(late))
    return latencies


def read_ports(path):
    ports = {}
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ShipError(f"{path}: unreadable line '{line.strip()}'")
            ports[fields[0]] = (fields[1], fields[4] == "1")
    return ports


def mark(text, ports):
    """Liberty text with a note on each figure that rests on the SRAMs' Liberty."""
    marked = []
    for name, (direction, sram) in sorted(ports.items()):
        if not sram:
            continue
        pattern = re.compile(rf'(\n(\s*)pin\("{re.escape(name)}"\) \{{\n)')
        found = pattern.search(text)
        if not found:
            raise ShipError(f"the Liberty has no pin {name}")
        if direction == "clock":
            period = re.compile(r"(\n\s*)(timing_type : minimum_period;)")
            end = text.find('pin("', found.end())
            inside = period.search(text, found.end(), end if end > 0 else len(text))
            if not inside:
                continue
            note = f"{inside.group(1)}/* estimate: the period covers paths through the SRAMs */"
            text = text[:inside.start()] + note + text[inside.start():]
            marked.append(f"minimum_period of {name}")
        else:
            note = f"{found.group(2)}  /* estimate: paths of this pin reach an SRAM */\n"
            text = text[:found.end()] + note + text[found.end():]
            marked.append(name)
    if marked:
        comment = ("SRAM timing comes from their typical-only Liberty with a 10% derate, so these figures are "
                   "estimates: " + ", ".join(marked))
        text, count = re.subn(r'comment : "";', f'comment : "{comment}";', text, count=1)
        if count != 1:
            raise ShipError("the Liberty has no empty library comment to fill")
    return text, marked


def stand_alone_sdc(written, source, latencies, args):
    units = [command for command, _ in source if command.startswith("set_units")]
    if len(units) != 1:
        raise ShipError(f"{args.source} has {len(units)} set_units lines, not one")

    # clocks and their port copies
    port_clock = {clock: f"{clock}_ports" for clock in latencies}
    clocks = []
    copies = {clock: [] for clock in latencies}
    for command, _ in written:
        if not command.startswith(CLOCKS):
            continue
        clocks.append(command)
        match = re.match(r"create_clock -name (\S+) (.*?)\s*\[get_ports \{[^}]*\}\]$", command)
        if match and match.group(1) in port_clock:
            copies[match.group(1)].append(f"create_clock -name {port_clock[match.group(1)]} {match.group(2)}")
        match = re.match(r"(set_clock_uncertainty .*) (\S+)$", command)
        if match and match.group(2) in port_clock:
            copies[match.group(2)].append(f"{match.group(1)} {port_clock[match.group(2)]}")
    for clock, (pin, early, late) in latencies.items():
        if not copies[clock] or not copies[clock][0].startswith("create_clock"):
            raise ShipError(f"no create_clock for {clock} on a port in {args.written}")
        readable = pin.replace("\\", "")
        copies[clock].insert(0, f"# {port_clock[clock]} follows {readable}")
        copies[clock].append(f"set_clock_latency -source -early {early:.4f} [get_clocks {{{port_clock[clock]}}}]")
        copies[clock].append(f"set_clock_latency -source -late {late:.4f} [get_clocks {{{port_clock[clock]}}}]")

    # port delays against the copies
    delays = []
    for command, _ in written:
        if not command.startswith(PORT_DELAYS):
            continue
        match = re.search(r"-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^}]*)\}\]", command)
        if match:
            clock, pin = match.groups()
            if clock not in latencies or latencies[clock][0] != pin:
                raise ShipError(f"{clock} has a port delay against {pin}, which the latency table lacks")
            command = REFERENCE.sub("", command)
            command = command.replace(f"[get_clocks {{{clock}}}]", f"[get_clocks {{{port_clock[clock]}}}]")
        delays.append(command)

    # exceptions in the order of the source, with its reasons
    # The paths of the ports now start or end on the copies, so each exception between clocks names both.
    source_exceptions = [(index, signature(command), block)
                         for index, (command, block) in enumerate(source) if command.startswith(EXCEPTIONS)]
    exceptions = []
    for command, _ in written:
        if not command.startswith(EXCEPTIONS):
            continue
        matched = [(index, block) for index, held, block in source_exceptions if covers(signature(command), held)]
        if not matched:
            raise ShipError(f"no source exception for '{command}'")
        command = OBJECT_CLOCKS.sub(lambda found: with_copies(found, port_clock), command)
        exceptions.append((min(index for index, _ in matched), [block for _, block in matched], command))
    exceptions.sort(key=lambda item: item[0])

    environment = [command for command, _ in written
                   if not command.startswith(CLOCKS + PORT_DELAYS + EXCEPTIONS + ("current_design",))]

    lines = [f"# {args.design}: {args.mode} mode, {args.corner} corner", units[0],
             f"current_design {args.design}", "", "# clocks"] + clocks
    lines += ["", "# port clocks",
              "# The port budgets are set against copies of the clocks whose source latency is the early and late",
              f"# arrival of the clock at the register nearest the mean of its tree, at the {args.corner} corner.",
              "# As source latency it stays in the paths that an exception times with -ignore_clock_latency."]
    for clock in latencies:
        lines += copies[clock]
    lines += ["", "# port budgets"] + delays + ["", "# exceptions"]
    shown = []
    for _, blocks, command in exceptions:
        for block in blocks:
            if block and block not in shown:
                lines += block
                shown.append(block)
        lines.append(command)
    lines += ["", "# environment"] + environment
    return "\n".join(lines) + "\n"



def main():
    parser = argparse.ArgumentParser(description=__doc__)
    kinds = parser.add_subparsers(dest="kind", required=True)
    sdc = kinds.add_parser("sdc", help="stand-alone SDC from the timer's write_sdc output")
    sdc.add_argument("written", help="the timer's write_sdc output, with reference pins")
    sdc.add_argument("--latency", required=True, help="clock, reference pin, early and late arrival (TSV)")
    sdc.add_argument("--source", required=True, help="the mode's own constraints, for units and reasons")
    sdc.add_argument("--design", required=True)
    sdc.add_argument("--mode", required=True)
    sdc.add_argument("--corner", required=True)
    sdc.add_argument("-o", "--output", required=True)
    liberty = kinds.add_parser("liberty", help="marks the estimates in a timing model, in place")
    liberty.add_argument("liberty")
    liberty.add_argument("--ports", required=True, help="the session's port table (TSV)")
    args = parser.parse_args()

    try:
        if args.kind == "sdc":
            written = commands(open(args.written).read())
            source = commands(open(args.source).read())
            text = stand_alone_sdc(written, source, read_latencies(args.latency), args)
            output = args.output
        else:
            text, marked = mark(open(args.liberty).read(), read_ports(args.ports))
            output = args.liberty
            print(f"ship_views: estimates in {output}: {', '.join(marked) or 'none'}")
    except (OSError, ShipError) as error:
        print(f"ship_views: {error}")
        return 1
    with open(output, "w") as out:
        out.write(text)
    print(f"ship_views: {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
