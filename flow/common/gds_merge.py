# ============================================================================
# gds_merge.py : final DEF with the cells' layouts as one GDS
# ============================================================================
# Run by KLayout with -rd def_file, out, lyt, lefs, gds and allow_empty.
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds.split()
# Never draw a cell from its LEF: a cell without a layout stays empty and is
# caught below.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

top = layout.top_cell()
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and not re.fullmatch(allow_empty, cell.name):
        empty.append(cell.name)
if empty:
    print("gds_merge: cells without a layout: " + " ".join(sorted(empty)))
    sys.exit(1)

layout.write(out)
print(f"gds_merge: {layout.cells()} cells written to {out}")
