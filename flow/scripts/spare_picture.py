# Picture of the layout with its spare-cell clusters: die and core outline, macros, standard cells
# faint (filler, tap and decap cells left out; the rows a fainter fill) and a red box around each
# cluster of instances spare_<cluster>_*, larger than its cells so that a cluster of a few um shows.
# Reads the DEF's rows and components and the cell sizes of the LEFs; fails on an unreadable input,
# an unparsed row or component, a master without a size, or a DEF without spare instances.
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw the layout of a DEF with its spare-cell clusters.")
parser.add_argument("--def", dest="def_file", required=True, help="placed and routed DEF")
parser.add_argument("--lef-list", required=True, help="file listing the LEFs, one a line")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=1000, help="width of the PNG in pixels")
parser.add_argument("--margin", type=float, default=1.5, help="um added on each side of a cluster box")
args = parser.parse_args()


def fail(message):
    print(f"spare-picture: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# cell and site sizes (um) from the LEF SIZE lines, and the macros of CLASS BLOCK
sizes, blocks = {}, set()
try:
    for lef in open(args.lef_list).read().split():
        name = None
        for line in open(lef):
            words = line.split()
            if words[:1] == ["MACRO"] or (words[:1] == ["SITE"] and len(words) == 2):
                name = words[1]
            elif words[:1] == ["SIZE"] and name is not None:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[:2] == ["CLASS", "BLOCK"] and name is not None:
                blocks.add(name)
except (OSError, UnicodeDecodeError, ValueError, IndexError) as error:
    fail(f"cannot read the LEFs of {args.lef_list}: {error}")
if not sizes:
    fail(f"no SIZE line in the LEFs of {args.lef_list}")

# design, units, die area, rows and components of the DEF (the sections after COMPONENTS not read)
design, units, die, rows, comps, declared, ended = "", None, None, [], [], -1, ""
row_line = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;")
component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
try:
    with open(args.def_file) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = db.Box(*[int(n) for n in re.findall(r"-?\d+", line)][:4])
            elif words[:1] == ["ROW"]:
                rows.append(row_line.match(line.strip()) or fail(f"unparsed row: {line.strip()}"))
            elif words[:1] == ["COMPONENTS"]:
                body, ended, _ = stream.read().partition("\nEND COMPONENTS")
                declared, comps = int(words[1]), [s.strip() for s in body.split(";") if s.strip()]
                break
except (OSError, UnicodeDecodeError, ValueError, IndexError, TypeError) as error:
    fail(f"cannot read the DEF {args.def_file}: {error}")
if units is None or die is None or not rows or not ended or len(comps) != declared:
    fail(f"{args.def_file}: UNITS {units}, DIEAREA {die}, {len(rows)} ROWs, {declared} COMPONENTS "
         f"declared, {len(comps)} read, END COMPONENTS {'seen' if ended else 'missing'}")

layout = db.Layout()
layout.dbu, top = 1.0 / units, layout.create_cell("picture")
style = {  # layers in drawing order: fill, frame, dither pattern (0 solid, 1 hollow), frame width
    "rows": (0xf2f2f2, 0xf2f2f2, 0, 0),
    "cells": (0xd4d4d4, 0xd4d4d4, 0, 0),
    "macros": (0xbcd4f0, 0x4a78b0, 0, 1),
    "core": (0x606060, 0x606060, 1, 1),
    "die": (0x000000, 0x000000, 1, 2),
    "spares": (0xff2020, 0xd00000, 2, 3),
    "text": (0x000000, 0x000000, 0, 0),
}
layer = {name: layout.layer(number, 0) for number, name in enumerate(style)}
regions = {name: db.Region() for name in style}

# rows: the core outline is their bounding box
for row in rows:
    if row.group(1) not in sizes:
        fail(f"site {row.group(1)} of the rows has no SIZE in the LEFs")
    site_w, site_h = (round(v * units) for v in sizes[row.group(1)])
    x, y, count, step = (int(v) for v in row.groups()[1:])
    regions["rows"].insert(db.Box(x, y, x + (count - 1) * step + site_w, y + site_h))
regions["core"].insert(regions["rows"].bbox())
regions["die"].insert(die)

# components: a DEF location is the lower left corner of the placed cell
clusters, spares = {}, 0
for statement in comps:
    match = component.match(statement)
    if not match:
        fail(f"unparsed component: {statement[:120]}")
    name, master, x, y, orient = match.groups()
    if master not in sizes:
        fail(f"component {name}: master {master} has no SIZE in the LEFs")
    width, height = (round(v * units) for v in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    spare = re.match(r"spare_(\d+)_", name)
    if spare:
        clusters[spare.group(1)] = clusters.get(spare.group(1), db.Box()) + box
        spares += 1
    elif master in blocks:
        regions["macros"].insert(box)
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        regions["cells"].insert(box)
if not clusters:
    fail(f"{args.def_file}: no spare_* instance among its {len(comps)} components")
macros, grow = regions["macros"].count(), round(args.margin * units)
for box in clusters.values():
    regions["spares"].insert(box.enlarged(grow, grow) & die)

# title above the die and legend below it, as polygons of klayout's default font
text_h = die.height() * 0.035
font = db.TextGenerator.default_generator()
title = f"{design}: {len(clusters)} spare-cell clusters, {macros} SRAM macros"
regions["text"].insert(font.text(title, layout.dbu, text_h / units).moved(die.left, die.top + text_h * 0.6))
at, legend_y = die.left, die.bottom - text_h * 2
for name, label in (("spares", "spare cluster"), ("macros", "SRAM macro"), ("cells", "standard cells")):
    regions[name].insert(db.Box(at, legend_y, at + text_h, legend_y + text_h))
    regions["text"].insert(font.text(label, layout.dbu, text_h / units).moved(at + text_h * 1.5, legend_y))
    at += round(die.width() * 0.25)
for name, region in regions.items():
    top.shapes(layer[name]).insert(region if name == "spares" else region.merged())

view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false")):
    view.set_config(key, value)
index = view.show_layout(layout, False)
view.max_hier()  # draw the shapes of the top cell, not its frame
view.clear_layers()
for name, (fill, frame, dither, width) in style.items():
    node = lay.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer[name]).layer}/0@{index + 1}"
    node.name, node.fill_color, node.frame_color, node.dither_pattern, node.width = name, fill, frame, dither, width
    view.insert_layer(view.end_layers(), node)
area = top.dbbox().enlarged(2.0, 2.0)
height = round(args.width * area.height() / area.width())
view.save_image_with_options(args.out, args.width, height, 0, 2, 0, area, False)
print(f"spare-picture: wrote {args.out}: {len(clusters)} clusters of {spares} spare cells, {macros} macros")
