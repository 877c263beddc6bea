import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cells", required=True, help="name prefixes of the cells to mark, separated by commas")
parser.add_argument("--nets", help="name prefix of the nets whose wires are drawn")
parser.add_argument("--out", required=True)
parser.add_argument("--detail", required=True)
parser.add_argument("--detail-cells", help="name prefix of the cells that the detail frames (default: --cells)")
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

# placed cells to mark, from the DEF
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def placed(prefix):
    pattern = r"^\s*- (" + re.escape(prefix) + r"\S*) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)"
    found = [(int(x) / units, int(y) / units) for _, _, x, y in re.findall(pattern, text, re.M)]
    if not found:
        sys.exit(f"FAIL picture: no placed cell named {prefix}* in {args.def_file}")
    return found


def wires(prefix):
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    paths = []
    for entry in section.split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name or not name.group(1).startswith(prefix):
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            points = []
            segment = re.sub(r"\b(RECT|VIRTUAL)\s*\([^)]*\)", " ", segment)
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)[^)]*\)", segment):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            if len(points) > 1:
                paths.append(points)
    if not paths:
        sys.exit(f"FAIL picture: no routed net named {prefix}* in {args.def_file}")
    return paths


places = [place for prefix in args.cells.split(",") for place in placed(prefix)]
framed = [place for prefix in args.detail_cells.split(",") for place in placed(prefix)] if args.detail_cells else places
routes = wires(args.nets) if args.nets else []

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(args.gds, True)
view.max_hier()


def show(layers):
    item = view.begin_layers()
    while not item.at_end():
        props = item.current().dup()
        match = re.match(r"(\d+)/(\d+)", props.source)
        props.visible = match is not None and (int(match.group(1)), int(match.group(2))) in layers
        view.set_layer_properties(item, props)
        item.next()


def mark(size):
    markers = []
    for x, y in places:
        marker = lay.Marker(view)
        marker.set(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))
        marker.color = 0xff2020
        marker.frame_color = 0xff2020
        marker.line_width = 2
        markers.append(marker)
    for points in routes:
        marker = lay.Marker(view)
        marker.set(db.DPath([db.DPoint(x, y) for x, y in points], size / 8))
        marker.color = 0x30ff30
        marker.frame_color = 0x30ff30
        marker.line_width = 1
        markers.append(marker)
    return markers


# whole block, upper metals and the macros' pins
show({(50, 0), (60, 0)})
box = view.cellview(0).cell.dbbox()
view.zoom_box(box)
height = int(args.width * box.height() / box.width())
markers = mark(2.0)
view.save_image(args.out, args.width, height)

# the framed cells' neighbourhood, lower metals
show({(19, 0), (20, 0), (30, 0)})
left = min(x for x, _ in framed) - 3
right = max(x for x, _ in framed) + 3
bottom = min(y for _, y in framed) - 3
top = max(y for _, y in framed) + 3
view.zoom_box(db.DBox(left, bottom, right, top))
del markers
markers = mark(0.6)
height = int(args.width * (top - bottom) / (right - left))
view.save_image(args.detail, args.width, height)
print(f"marked {len(places)} cells and {len(routes)} wire paths")
