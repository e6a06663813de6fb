# Small GDS of the release checksum test, with one shape moved or the dates changed on request
#
#     sums_gds.py OUT [moved]     write a two-cell layout; "moved" moves one shape by 0.1 um
#     sums_gds.py --redate IN OUT copy IN with every BGNLIB and BGNSTR date set to 1 January 2001

import struct
import sys

if sys.argv[1] == "--redate":
    # walk the records and rewrite the twelve date words of BGNLIB (0x0102) and BGNSTR (0x0502)
    data = bytearray(open(sys.argv[2], "rb").read())
    offset = 0
    changed = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HH", data, offset)
        if length < 4:
            break
        if kind in (0x0102, 0x0502):
            struct.pack_into(">12H", data, offset + 4, *([2001, 1, 1, 0, 0, 0] * 2))
            changed += 1
        offset += length
        if kind == 0x0400:
            break
    if not changed:
        sys.exit("sums_gds: no BGNLIB or BGNSTR record in %s" % sys.argv[2])
    open(sys.argv[3], "wb").write(bytes(data))
    print("sums_gds: wrote %s, %s with %d dates set to 2001-01-01" % (sys.argv[3], sys.argv[2], changed))
    sys.exit(0)

import klayout.db as kdb

# a top cell with an outline and two references of a cell holding one metal shape
path, fault = sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else ""
layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("dcmp")
leaf = layout.create_cell("dcmp_leaf")
top.shapes(layout.layer(235, 0)).insert(kdb.Box(0, 0, 10000, 10000))
shift = 100 if fault == "moved" else 0
leaf.shapes(layout.layer(19, 0)).insert(kdb.Box(100 + shift, 100, 600 + shift, 172))
for index in range(2):
    top.insert(kdb.CellInstArray(leaf.cell_index(), kdb.Trans(index * 2000, 0)))
layout.write(path)
print("sums_gds: wrote %s%s" % (path, " with the metal shape moved 0.1 um east" if fault else ""))
