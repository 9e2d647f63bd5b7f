# ------------------------------------------------------------------------------
# gds.py    GDS of pvce from its final DEF
# ------------------------------------------------------------------------------
"""Stream the final DEF to GDS with the kit's cell and SRAM layouts.

Run by KLayout in batch mode, as 'make gds' does:
    klayout -b -r flow/gds.py -rd def=final.def -rd out=final.gds \
        -rd lefs="TECH CELLS SRAMS" -rd gds="CELLS SRAMS" -rd lyt=sky130hd.lyt
"""

import os
import sys

import pya

# KLayout sets these globals from its -rd options.
def_file = globals()["def"]
out_file = globals()["out"]
lef_files = [os.path.abspath(path) for path in globals()["lefs"].split()]
gds_files = [os.path.abspath(path) for path in globals()["gds"].split()]
tech_file = globals()["lyt"]

# ------------------------------------------------------------------------------
# DEF with absolute LEF paths
# ------------------------------------------------------------------------------

# The kit's .lyt names its LEF relative to the DEF's folder, and a DEF read
# from elsewhere then loses its vias with a warning only. The LEFs are given
# here by absolute path, and the LEFs beside the DEF are not read.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

for path in [def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        sys.exit(f"gds: {path} does not exist")

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
design = top.name

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------

# The LEF abstracts are emptied and the kit's layouts read into them by name.
# Via cells from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in gds_files:
    print(f"gds: reading {path}")
    layout.read(path)

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(layout.cell(design))

errors = 0
for cell in final.each_cell():
    if cell.is_empty():
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in final.each_cell() if cell.name.startswith("VIA_"))
print(f"gds: {design}, {final.cells()} cells, {vias} via cells")
if vias == 0:
    print("gds: ERROR no via cells, the LEF vias were not read")
    errors += 1

final.write(out_file)
print(f"gds: wrote {out_file}")
sys.exit(1 if errors else 0)
