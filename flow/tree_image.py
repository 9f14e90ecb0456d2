#!/usr/bin/env python3
# ----------------------------------------------------------------------
# tree_image.py  One clock tree on the placement, cells shaded by size
# ----------------------------------------------------------------------
# Reads tree_cells.tsv of flow/tree_report.tcl and draws the tree of one
# clock: a line from each cell to the cell that drives it, and each cell
# as a square whose shade and size follow its drive strength (buf_1 to
# buf_16, clock gates, pads and muxes apart). Gated subtrees are drawn in
# a second colour. The core outline comes from flow/setup.tcl's box.
#
# Usage: tree_image.py TREE_CELLS_TSV CLOCK PNG [CAPTION]
import csv
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay


def fail(message):
    print(f"tree_image: {message}", file=sys.stderr)
    sys.exit(1)


if len(sys.argv) not in (4, 5):
    fail("usage: tree_image.py TREE_CELLS_TSV CLOCK PNG [CAPTION]")
table, clock, image_file = sys.argv[1:4]
caption = sys.argv[4] if len(sys.argv) == 5 else os.path.basename(table)
try:
    rows = list(csv.DictReader(open(table), delimiter="\t"))
except OSError as error:
    fail(f"cannot read {table}: {error}")
rows = [row for row in rows if row["clock"] == clock]
if not rows:
    fail(f"{table} has no cell of {clock}")
for row in rows:
    try:
        row["x"] = float(row["x_um"])
        row["y"] = float(row["y_um"])
    except (KeyError, ValueError):
        fail(f"{row.get('instance')}: no location")

# Die and core boxes from the outline in flow/setup.tcl
setup = open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "setup.tcl")).read()
die_match = re.search(r"set die_side\s+([0-9.]+)", setup)
core_match = re.search(r"set core_box\s+\{([0-9. ]+)\}", setup)
if not die_match or not core_match:
    fail("no die_side or core_box in setup.tcl")
die_side = float(die_match.group(1))
core = [float(v) for v in core_match.group(1).split()]

# Classes: (key, title, colour, half size in um)
CLASSES = [
    ("buf_16", "sg13g2_buf_16", 0x08306b, 9),
    ("buf_8",  "sg13g2_buf_8",  0x2171b5, 7),
    ("buf_4",  "sg13g2_buf_4",  0x6baed6, 5),
    ("buf_2",  "sg13g2_buf_2",  0xc6dbef, 4),
    ("buf_1",  "sg13g2_buf_1 (delay)", 0xfd8d3c, 4),
    ("gate",   "clock gate",    0xd62728, 10),
    ("dummy",  "dummy load",    0x74c476, 4),
    ("other",  "pad, mux, other", 0x636363, 8),
]


def class_of(row):
    cell = row["cell"]
    if row["role"] in ("gate", "dummy"):
        return row["role"]
    for key, *_ in CLASSES[:5]:
        if cell == "sg13g2_" + key:
            return key
    return "other"


scale = 1000
layout = db.Layout()
layout.dbu = 1.0 / scale
top = layout.create_cell("TREE")
layers = {key: layout.layer(index + 1, 0) for index, (key, *_) in enumerate(CLASSES)}
wire_above = layout.layer(50, 0)
wire_below = layout.layer(51, 0)
wire_trunk = layout.layer(52, 0)
outline = layout.layer(60, 0)
text_layer = layout.layer(61, 0)


def point(x, y):
    return db.Point(round(x * scale), round(y * scale))


position = {row["instance"]: (row["x"], row["y"]) for row in rows}
drawn = {key: 0 for key, *_ in CLASSES}
for row in rows:
    parent = position.get(row["parent"])
    if parent:
        layer = wire_trunk if row["role"] in ("trunk", "pad") else \
            (wire_below if row["side"] == "below" else wire_above)
        width = 6 if layer == wire_trunk else 1.2
        top.shapes(layer).insert(db.Path([point(*parent), point(row["x"], row["y"])], round(width * scale)))
for key, title, colour, half in CLASSES:
    for row in rows:
        if class_of(row) != key:
            continue
        x, y = row["x"], row["y"]
        top.shapes(layers[key]).insert(db.Box(point(x - half, y - half), point(x + half, y + half)))
        drawn[key] += 1

for box, width in ((db.DBox(0, 0, die_side, die_side), 4), (db.DBox(*core), 2)):
    corners = [(box.left, box.bottom), (box.left, box.top), (box.right, box.top),
               (box.right, box.bottom), (box.left, box.bottom)]
    top.shapes(outline).insert(db.Path([point(*c) for c in corners], width * scale))

generator = db.TextGenerator.default_generator()


def write(text, x, y, height):
    region = generator.text(text, layout.dbu, height / generator.dheight())
    box = region.bbox()
    top.shapes(text_layer).insert(region.moved(round(x * scale) - box.left, round(y * scale) - box.bottom))


column = die_side / 3
for index, (key, title, _, _) in enumerate(CLASSES):
    left = (index % 3) * column
    bottom = -120 - (index // 3) * 80
    top.shapes(layers[key]).insert(db.Box(point(left, bottom), point(left + 50, bottom + 50)))
    write(f"{title}: {drawn[key]}", left + 70, bottom + 8, 34)
write(f"{clock} TREE, {caption}", 0, -120 - 3 * 90, 40)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("drawing-workers", "1")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()


def show(layer, fill, frame):
    properties = lay.LayerPropertiesNode()
    info = layout.get_info(layer)
    properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)


show(outline, 0x404040, 0x404040)
show(wire_above, 0xb0b0b0, 0xb0b0b0)
show(wire_below, 0xf4a582, 0xf4a582)
show(wire_trunk, 0x000000, 0x000000)
for key, _, colour, _ in CLASSES:
    show(layers[key], colour, colour)
show(text_layer, 0x000000, 0x000000)

canvas = db.DBox(-20, -120 - 3 * 90 - 20, die_side + 20, die_side + 20)
height_px = 1000
width_px = round(height_px * canvas.width() / canvas.height())
view.save_image_with_options(image_file, width_px, height_px, 0, 1, 0, canvas, False)
print(f"{image_file}: {width_px} x {height_px} px, {os.path.getsize(image_file)} bytes, "
      + ", ".join(f"{key} {n}" for key, n in drawn.items()))
