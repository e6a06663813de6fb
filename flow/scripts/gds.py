# Stream the final layout to GDS
import re
import sys

import pya

# read the DEF with the platform's layer map and every LEF
# The layer map's own LEF paths count from the DEF's folder, and a DEF read elsewhere loses its
# vias with warnings only, so the LEFs are given here by full path.
tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
# Leave out the placement regions and blockages, which are no masks.
options.lefdef_config.produce_regions = False
options.lefdef_config.produce_placement_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# empty every cell but the top and the vias, then load the cells' layouts, kept as instances
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    print(f"gds: reading {path}")
    layout.read(path)

# copy the top cell's tree alone into the output
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(layout.cell(top))

# check that every cell has a layout, but the macros that have none
errors = 0
allowed = re.compile(allow_empty)
for cell in output.each_cell():
    if cell.is_empty():
        if allowed.match(cell.name):
            print(f"gds: {cell.name} has no layout (allowed)")
        else:
            print(f"gds: ERROR: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR: orphan cell {cell.name}")
        errors += 1

output.write(out)
print(f"gds: wrote {out} with {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
