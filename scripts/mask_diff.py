#!/usr/bin/env python3
"""Compares the masks of two GDS files layer by layer: which layers differ and the area of their XOR. A metal-only
change must leave every layer other than the metals and vias as it was."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

BACK_END = re.compile(r"^[MV]\d+$")


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source", ""))
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
        if source and name:
            names[int(source.group(1)), int(source.group(2))] = name
    return names


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


class Differences:
    """Extents of the shapes and instances in one file only, per layer, from the cell-by-cell comparison."""

    def __init__(self, before, after, top_before, top_after):
        self.windows = collections.defaultdict(list)
        self.whole = set()
        self.texts = set()
        self.errors = []
        self.top = top_before.name
        self.diff = db.LayoutDiff()
        for side, layout in (("a", before), ("b", after)):
            for kind in ("polygon", "box", "path", "edge", "edge_pair"):
                self.bind(f"on_{kind}_in_{side}_only", lambda shape, _, side=side: self.shape(side, shape.bbox()))
            self.bind(f"on_text_in_{side}_only", lambda text, _, side=side: self.texts.add(self.layer(side)))
            self.bind(f"on_instance_in_{side}_only",
                      lambda instance, _, layout=layout, side=side: self.instance(side, layout, instance))
            self.bind(f"on_layer_in_{side}_only", lambda info: self.whole.add((info.layer, info.datatype)))
        self.same = self.diff.compare(top_before, top_after, db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames)
        self.located = self.same or bool(self.windows or self.whole or self.texts)

    def bind(self, event, handler):
        # KLayout turns an exception in an event handler into a warning and carries on, so it is kept here
        # and fails the comparison. The handler's own count of arguments is kept too, since KLayout passes
        # as many as the handler takes.
        def guarded(*values):
            try:
                handler(*values)
            except Exception as error:
                self.errors.append(f"{event}: {type(error).__name__}: {error}")
        if handler.__code__.co_argcount == 1:
            getattr(self.diff, event)(lambda first: guarded(first))
        else:
            getattr(self.diff, event)(lambda first, second: guarded(first, second))

    def layer(self, side):
        info = self.diff.layer_info_a() if side == "a" else self.diff.layer_info_b()
        return info.layer, info.datatype

    def cell(self, side):
        return (self.diff.cell_a() if side == "a" else self.diff.cell_b()).name

    def shape(self, side, box):
        # A change inside a cell placed below the top cell reaches every placement of it, so the whole layer
        # is compared instead.
        if self.cell(side) == self.top:
            self.windows[self.layer(side)].append(box)
        else:
            self.whole.add(self.layer(side))

    def instance(self, side, layout, instance):
        for index in layout.layer_indexes():
            box = instance.bbox_per_layer(layout, index)
            if box.empty():
                continue
            info = layout.get_info(index)
            if self.cell(side) == self.top:
                self.windows[info.layer, info.datatype].append(box)
            else:
                self.whole.add((info.layer, info.datatype))


def shapes(layout, top, index, window=None, store=None):
    if index is None:
        return db.Region()
    if window is not None:
        return db.Region(db.RecursiveShapeIterator(layout, top, index, window, True)) & window
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", required=True, help="top cell, in both files")
    parser.add_argument("--allow", nargs="+", metavar="LAYER",
                        help="layers that may differ, by name (M2, every datatype) or number (20 or 20/0)")
    parser.add_argument("--layer-properties", metavar="LYP",
                        default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "KLayout", "asap7.lyp")
                        if os.environ.get("PLATFORM_DIR") else None,
                        help="KLayout layer properties that name the layers (default $PLATFORM_DIR/KLayout/asap7.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # layer names
    if not args.layer_properties:
        print("FAIL mask diff: no layer properties file, give --layer-properties or set PLATFORM_DIR")
        return 1
    try:
        names = read_layer_names(args.layer_properties)
    except (OSError, ElementTree.ParseError) as error:
        print(f"mask_diff: {type(error).__name__}: {error}")
        print(f"FAIL mask diff: {args.layer_properties} not read")
        return 1
    back_end = {layer for (layer, _), name in names.items() if BACK_END.match(name.split()[0])}
    if not back_end:
        print(f"FAIL mask diff: {args.layer_properties} names no metal or via layer")
        return 1

    # allowed layers
    allowed_layers, allowed_pairs, unknown = set(), set(), []
    for entry in args.allow or []:
        number = re.fullmatch(r"(\d+)(?:/(\d+))?", entry)
        named = {layer for (layer, _), name in names.items() if name.split()[0] == entry}
        if number and number.group(2) is not None:
            allowed_pairs.add((int(number.group(1)), int(number.group(2))))
        elif number:
            allowed_layers.add(int(number.group(1)))
        elif named:
            allowed_layers |= named
        else:
            unknown.append(entry)
    if unknown:
        print(f"FAIL mask diff: --allow names no layer of {args.layer_properties}: {', '.join(unknown)}")
        return 1

    # layouts
    start = time.time()
    layouts, tops = [], []
    for path in (args.before, args.after):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            print(f"mask_diff: {error}")
            print(f"FAIL mask diff: {path} not read")
            return 1
        if not layout.has_cell(args.top):
            print(f"FAIL mask diff: {path} has no cell {args.top}")
            return 1
        layouts.append(layout)
        tops.append(layout.cell(args.top))
    before, after = layouts
    if abs(before.dbu - after.dbu) > 1e-12:
        print(f"FAIL mask diff: database units differ ({before.dbu:g} and {after.dbu:g} um), not compared")
        return 1
    read_seconds = time.time() - start

    # cell-by-cell comparison, then the XOR where it found differences
    start = time.time()
    differences = Differences(before, after, *tops)
    if differences.errors:
        print(f"mask_diff: {differences.errors[0]}")
        print(f"FAIL mask diff: the cell-by-cell comparison broke {len(differences.errors)} times")
        return 1
    indexes = [layer_map(before), layer_map(after)]
    if not differences.located:
        differences.whole = set(indexes[0]) | set(indexes[1])
    store = db.DeepShapeStore()
    store.threads = args.threads
    rows = []
    for key in sorted(set(indexes[0]) | set(indexes[1])):
        window = None
        if key not in differences.whole and key in differences.windows:
            window = db.Region()
            for box in differences.windows[key]:
                window.insert(box)
            window.merge()
        if key in differences.whole or window is not None:
            xor = shapes(before, tops[0], indexes[0].get(key), window, store) ^ \
                shapes(after, tops[1], indexes[1].get(key), window, store)
            area = xor.area() * before.dbu ** 2
            differs = not xor.is_empty() or key in differences.texts
            present = [(top, index[key]) for top, index in zip(tops, indexes) if key in index]
            if len(present) == 1:
                differs = not present[0][0].begin_shapes_rec(present[0][1]).at_end()
        else:
            area, differs = 0.0, key in differences.texts
        rows.append((key, area, differs, "whole" if key in differences.whole else "window" if window else "-"))
    compare_seconds = time.time() - start

    # report
    print(f"{'layer':<8} {'name':<18} {'class':<9} {'compared':<8} {'differs':<7} {'xor (um2)':>12}")
    front_end, outside = [], []
    for key, area, differs, extent in rows:
        label = f"{key[0]}/{key[1]}"
        name = names.get(key, "-")
        metal = key[0] in back_end
        print(f"{label:<8} {name:<18} {'back-end' if metal else 'front-end':<9} {extent:<8} "
              f"{'yes' if differs else 'no':<7} {area:>12.4f}")
        if differs and not metal:
            front_end.append(f"{label} ({name})")
        if differs and args.allow and key[0] not in allowed_layers and key not in allowed_pairs:
            outside.append(f"{label} ({name})")
    print(f"mask_diff: {len(rows)} layers, read in {read_seconds:.1f} s, compared in {compare_seconds:.1f} s "
          f"with {args.threads} threads, cell-by-cell {'equal' if differences.same else 'different'}")

    if front_end:
        print(f"FAIL mask diff: front-end layers differ: {', '.join(front_end)}")
    if outside:
        print(f"FAIL mask diff: layers outside {' '.join(args.allow)} differ: {', '.join(outside)}")
    if front_end or outside:
        return 1
    changed = [f"{key[0]}/{key[1]}" for key, _, differs, _ in rows if differs]
    print(f"PASS mask diff: {'only metal and via layers differ (' + ', '.join(changed) + ')' if changed else 'no layer differs'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
