# Bad GDS of the release check

import sys

import klayout.db as kdb

# place one current and one withdrawn memory cell under the top cell
layout = kdb.Layout()
layout.dbu = 0.00025
top = layout.create_cell("dcmp")
for index, name in enumerate(["fakeram7_256x32", "fakeram_256x64"]):
    cell = layout.create_cell(name)
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(index * 40000, 0)))
layout.write(sys.argv[1])
print("release_withdrawn_gds: wrote %s with a fakeram_256x64 cell" % sys.argv[1])
