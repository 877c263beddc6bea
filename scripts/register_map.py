#!/usr/bin/env python3
"""Copy of a netlist in which each spare flop of a register map takes the name of the register that it
implements, as the synthesized netlist of the changed RTL names it, so that the equivalence pairs the two.
A flop whose map phase is 'inverted' holds the complement, so the copy gets an inverter at its D and one
behind its QN."""

import argparse
import re
import sys

INVERTER = "INVx1_ASAP7_75t_L"


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--map", required=True, help="TSV: spare, register, phase")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the changed RTL")
    args = parser.parse_args()

    rows = []
    with open(args.map) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["spare", "register", "phase"]:
            sys.exit(f"register map: {args.map} has the header {header}")
        for line in stream:
            spare, register, phase = line.rstrip("\n").split("\t")
            if phase not in ("same", "inverted"):
                sys.exit(f"register map: phase '{phase}' of {spare}")
            rows.append((spare, register, phase))
    if not rows:
        sys.exit(f"register map: {args.map} lists no register")

    reference = open(args.reference).read()
    text = open(args.netlist).read()
    for spare, register, phase in rows:
        stem = register.replace(".", "/")
        names = re.findall(r"^\s*\w+\s+\\(" + re.escape(stem) + r"\$_\w+)\s", reference, re.M)
        if len(names) != 1:
            sys.exit(f"register map: {len(names)} registers named {stem}$... in {args.reference}")
        target = names[0]
        pattern = re.compile(r"^(\s*)(SDFH\w+)\s+" + re.escape(spare) + r"\s+\((.*?)\);", re.M | re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"register map: {len(found)} flops named {spare} in {args.netlist}")

        def rename(match):
            indent, master, body = match.groups()
            if phase == "same":
                return f"{indent}{master} {escaped(target)}({body});"
            data = re.search(r"\.D\(([^()]*)\)", body).group(1).strip()
            output = re.search(r"\.QN\(([^()]*)\)", body).group(1).strip()
            body = body.replace(f".D({data})", ".D(register_map_d)").replace(f".QN({output})", ".QN(register_map_qn)")
            return (f"{indent}wire register_map_d;\n{indent}wire register_map_qn;\n"
                    f"{indent}{INVERTER} register_map_d_inv (.A({data}), .Y(register_map_d));\n"
                    f"{indent}{INVERTER} register_map_qn_inv (.A(register_map_qn), .Y({output}));\n"
                    f"{indent}{master} {escaped(target)}({body});")

        if phase == "inverted" and "register_map_d" in text:
            sys.exit("register map: one inverted register at a time")
        text = pattern.sub(rename, text)
        print(f"register map: {spare} is {target}, phase {phase}")
    open(args.copy, "w").write(text)


if __name__ == "__main__":
    main()
