"""Signal wire length by layer, from the routed segments of the DEFs given."""
import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)((?:\s*\([^)]*\))+)")


def wire_by_layer(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no NETS section")
    lengths = {}
    for layer, points in SEGMENT.findall(section.group(1)):
        previous = None
        for x, y in POINT.findall(points):
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    return {layer: value / units for layer, value in lengths.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()
    try:
        tables = [wire_by_layer(path) for path in args.defs]
    except (OSError, ValueError) as error:
        print(f"FAIL wire by layer: {error}")
        return 1
    layers = sorted({layer for table in tables for layer in table}, key=lambda name: (len(name), name))
    if not layers:
        print("FAIL wire by layer: no routed segment")
        return 1
    print("layer" + "".join(f"{path:>40}" for path in args.defs))
    for layer in layers + ["total"]:
        values = [sum(table.values()) if layer == "total" else table.get(layer, 0.0) for table in tables]
        print(f"{layer:<5}" + "".join(f"{value:>40,.0f}" for value in values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
