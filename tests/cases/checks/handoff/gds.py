# GDS of the hand-off check's small layout, with a fault on request

import sys

import klayout.db as kdb

# draw the block's outline as one top cell; "size" makes it 1 um too wide, "tops" adds a second top cell
path, fault = sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else ""
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("dcmp")
width = 11000 if fault == "size" else 10000
top.shapes(layout.layer(235, 0)).insert(kdb.Box(0, 0, width, 10000))
if fault == "tops":
    layout.create_cell("dcmp_spare").shapes(layout.layer(235, 0)).insert(kdb.Box(0, 0, 1000, 1000))
layout.write(path)
print("handoff gds: wrote %s%s" % (path, " with the fault " + fault if fault else ""))
