# GDS of a routed block: the DEF's wires and cell outlines with the kit's cell layouts
# merged in. Run by klayout -zz -r flow/stream.py -rd def_file=... -rd out=... -rd top=...
#   -rd lefs="..." -rd gds="..." -rd empty=REGEX

import re
import sys

import pya

tech = pya.Technology()
tech.load(f"{kit}/KLayout/asap7.lyt")
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# Cells other than the top keep only what the merged GDS files give them
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# A cell left empty is a fault, except the kit's SRAM macros, which ship no layout
allowed = re.compile(empty) if empty else None
missing = [cell.name for cell in result.each_cell()
           if cell.is_empty() and cell.name != top and not cell.name.startswith("VIA_")
           and not (allowed and allowed.fullmatch(cell.name))]
for name in missing:
    print(f"error: no layout for cell {name}")
if missing:
    sys.exit(1)

result.write(out)
print(f"wrote {out} with {result.cells()} cells")
