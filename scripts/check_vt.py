#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist, against the specification's limit."""

import argparse
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_netlist

KIT_CELL = re.compile(r"^(?P<base>[A-Za-z0-9]+)_ASAP7_75t_(?P<flavour>SL|L|R|SRAM)$")
THRESHOLDS = {"SL": "slvt", "L": "lvt", "R": "rvt", "SRAM": "sram"}
PHYSICAL_ONLY = {"TAPCELL": "tap", "FILLER": "filler", "DECAP": "decap"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-pct", type=float, default=32.0)
    parser.add_argument("--macros", default=os.environ.get("MACROS"),
                        help="macro cell names or patterns, blank separated (default: $MACROS, else those of "
                        "$DESIGN_FILE or design.json)")
    parser.add_argument("--top")
    args = parser.parse_args()
    macros = check_netlist.macro_names(args.macros)

    try:
        netlist = check_netlist.read(args.netlist, args.top)
    except (check_netlist.NetlistError, OSError, UnicodeDecodeError) as error:
        print(f"check_vt: {error}")
        print("FAIL slvt share: netlist not read")
        return 1

    counts = collections.Counter()
    excluded = collections.Counter()
    unknown = collections.Counter()
    for _, cell, _ in netlist.cells:
        match = KIT_CELL.match(cell)
        physical = [kind for prefix, kind in PHYSICAL_ONLY.items() if match and match.group("base").startswith(prefix)]
        if physical:
            excluded[physical[0]] += 1
        elif match:
            counts[THRESHOLDS[match.group("flavour")]] += 1
        elif any(fnmatch.fnmatchcase(cell, pattern) for pattern in macros):
            excluded["macro"] += 1
        else:
            unknown[cell] += 1

    if unknown:
        for cell, count in unknown.most_common(10):
            print(f"check_vt: {count} instances of {cell}, neither a kit cell nor a listed macro")
        print("FAIL slvt share: unknown cells")
        return 1

    total = sum(counts.values())
    if total == 0:
        print("FAIL slvt share: no standard cells in the netlist")
        return 1
    share = 100.0 * counts["slvt"] / total
    print(f"standard cells {total}: " + ", ".join(f"{name} {counts[name]}" for name in ("lvt", "slvt", "rvt", "sram")))
    print("not counted, as physical-only cells and macros: "
          + (", ".join(f"{name} {count}" for name, count in sorted(excluded.items())) or "none"))
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share <= args.max_pct:
        print(f"PASS slvt share {share:.2f}% within {args.max_pct:g}%")
        return 0
    print(f"FAIL slvt share {share:.2f}% above {args.max_pct:g}%")
    return 1


if __name__ == "__main__":
    sys.exit(main())
