################################################################################
# gds.py    GDS stream of a finished level with KLayout
################################################################################

import re
import sys

import pya

# Run with: klayout -b -r flow/gds.py -rd design=NAME -rd def_file=DEF
#   -rd lef_list=FILE -rd gds_files="A.gds B.gds" -rd tech_file=LYT
#   -rd out_file=GDS [-rd allow_empty=REGEX]

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------
# The kit's technology file gives the layer map, with pins on their own
# datatype. Its LEF paths are relative to the DEF, so the LEFs are named here
# in full and every via keeps its geometry.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
with open(lef_list) as handle:
    options.lefdef_config.lef_files = [line.strip() for line in handle if line.strip()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"no cell {design} in {def_file}")

# Cells read from LEF are emptied and then filled from the cell libraries.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A hardened block's stream holds kit cells too, so a later cell of the same
# name replaces the earlier one instead of adding its shapes twice.
library_options = pya.LoadLayoutOptions()
library_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for gds in gds_files.split():
    layout.read(gds, library_options)

# ------------------------------------------------------------------------------
# Top cell only
# ------------------------------------------------------------------------------
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

allowed = re.compile(allow_empty) if "allow_empty" in globals() and allow_empty else None
errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name} allowed (black box)")
        else:
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: orphan cell {cell.name}")
        errors += 1

if errors:
    sys.exit(f"{errors} errors, {out_file} not written")
stream.write(out_file)
print(f"wrote {out_file}: {stream.cells()} cells")
