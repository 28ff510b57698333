import re
import sys

import pya

# klayout -zz -rd tech=LYT -rd def=DEF -rd lefs="..." -rd gds="..." -rd top=NAME -rd empty=REGEX -rd out=GDS -r merge_gds.py
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"merge_gds: no cell {top} in the DEF")

# the DEF's cells keep only their LEF outlines, which the GDS files replace
placed = []
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        placed.append(cell.name)
for path in gds.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(top_cell)

faults = 0
allowed = re.compile(empty) if empty else None
for name in placed:
    cell = merged.cell(name)
    if cell is not None and cell.is_empty():
        if allowed and allowed.fullmatch(name):
            print(f"merge_gds: {name} has no layout, as allowed")
        else:
            print(f"merge_gds: {name} has no layout")
            faults += 1
if faults:
    sys.exit(f"merge_gds: {faults} cells without layout")

merged.write(out)
print(f"merge_gds: wrote {out} with {merged.cells()} cells")
