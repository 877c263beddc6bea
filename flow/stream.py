import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
# The technology names its LEF relative to the DEF's folder, which loses every via of a DEF read from
# elsewhere without an error, so the files are given here by full path.
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# cell layouts
library_cells = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())

for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and (cell.name in library_cells or re.fullmatch(empty, cell.name)):
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cells.split():
    layout.read(path, merge)

# Every instantiated cell needs a layout, except those that may stay empty.
missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(empty, cell.name):
        missing.append(cell.name)
if missing:
    print("stream: no layout for " + ", ".join(sorted(missing)))
    sys.exit(1)

# Cells of the libraries that the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"stream: {out}, {len(used) - 1} cells under {top.name}")
