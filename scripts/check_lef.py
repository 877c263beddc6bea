#!/usr/bin/env python3
"""Outline, pins and macro placement of the block's LEF and DEF against a reference table."""

import argparse
import re
import sys


class Failure(Exception):
    pass


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise Failure(f"the {what} {path} is not read: {error}")


def read_lef(path, design):
    text = read_text(path, "LEF")
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.M | re.S)
    if not macro:
        raise Failure(f"{path} has no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise Failure(f"{path}: MACRO {design} has no SIZE")
    rows = [("size", "-", "-", size.group(1), size.group(2))]
    pins = 0
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, text = pin.groups()
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", text, re.M):
            continue
        pins += 1
        layer = None
        shapes = 0
        for line in text.splitlines():
            words = line.replace(";", " ").split()
            if not words or words[0] in ("DIRECTION", "USE", "PORT", "END", "SHAPE", "ANTENNAGATEAREA",
                                         "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA", "ANTENNAMODEL"):
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise Failure(f"{path}: pin {name}: unparsed line '{line.strip()}'")
                rows.append(("pin", name, layer, *words[1:5]))
                shapes += 1
            else:
                raise Failure(f"{path}: pin {name}: unparsed line '{line.strip()}'")
        if shapes == 0:
            raise Failure(f"{path}: pin {name} has no shape")
    if pins == 0:
        raise Failure(f"{path}: MACRO {design} has no signal pins")
    return rows


def read_def_macros(path, macros):
    text = read_text(path, "DEF")
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise Failure(f"{path} has no COMPONENTS")
    rows = []
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-" or words[2] not in macros:
            continue
        placed = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not placed:
            raise Failure(f"{path}: macro {words[1]} is not placed")
        rows.append(("macro", words[1].replace("\\", ""), words[2], placed.group(2), placed.group(3),
                     placed.group(4)))
    if not rows:
        raise Failure(f"{path} places none of {', '.join(macros)}")
    return rows


def read_table(path):
    rows = [tuple(line.split("\t")) for line in read_text(path, "reference").splitlines()
            if line.strip() and not line.startswith("#")]
    if not rows:
        raise Failure(f"the reference {path} is empty")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", default="fennel_lfe")
    parser.add_argument("--macros", default="fakeram_256x64 fakeregfile_32x46 fakeram7_128x64")
    parser.add_argument("--reference", help="table to compare with")
    parser.add_argument("--write", help="write the table of these views, with a first comment line")
    parser.add_argument("--note", default="", help="comment for the first line of a written table")
    args = parser.parse_args()

    try:
        rows = read_lef(args.lef, args.design) + read_def_macros(args.def_path, args.macros.split())
        if args.write:
            with open(args.write, "w") as stream:
                stream.write(f"# {args.note}\n" if args.note else "")
                for row in rows:
                    stream.write("\t".join(row) + "\n")
            print(f"check_lef: {len(rows)} rows written to {args.write}")
            return 0
        if not args.reference:
            raise Failure("give --reference or --write")
        reference = read_table(args.reference)
    except Failure as error:
        print(f"check_lef: {error}")
        print("FAIL outline and pins: not compared")
        return 1

    found = set(rows)
    wanted = set(reference)
    missing = sorted(wanted - found)
    extra = sorted(found - wanted)
    for row in missing:
        print(f"check_lef: reference only: {' '.join(row)}")
    for row in extra:
        print(f"check_lef: views only: {' '.join(row)}")
    counts = {kind: sum(1 for row in reference if row[0] == kind) for kind in ("size", "pin", "macro")}
    summary = f"size, {counts['pin']} pin shapes and {counts['macro']} macros"
    if missing or extra or len(rows) != len(found):
        moved = sorted({row[1] for row in missing + extra if row[0] != "size"})
        print(f"FAIL outline and pins: {len(missing)} reference rows differ"
              + (f" ({', '.join(moved[:8])}{', ...' if len(moved) > 8 else ''})" if moved else ""))
        return 1
    print(f"PASS outline and pins: {summary} equal to {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
