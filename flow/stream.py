# Streams build/LEVEL/6_final.def to GDS with the kit's cells merged in. Run by klayout -zz -r,
# with -rd level, tech (the run-time .lyt) and gds_files.
import os
import re
import sys

import pya

build = os.path.join("build", level)
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(level)

# Cells from the LEF are placeholders: emptied here and filled from the kit's GDS. KLayout names
# the DEF's vias VIA_*, and those stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
# Each file replaces a cell of its name whole, so that a hardened block's copies of the kit's
# cells are not drawn twice.
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for name in gds_files.split():
    layout.read(name, gds_options)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(level).copy_tree(layout.cell(level))

# The SRAMs and register files have no layout, and the slice is checked at its own level.
allowed = re.compile(allow_empty) if allow_empty else None
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not (allowed and allowed.match(cell.name)):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
result.write(os.path.join(build, "6_final.gds"))
print(f"wrote {build}/6_final.gds with {errors} errors")
sys.exit(1 if errors else 0)
