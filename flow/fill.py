# ----------------------------------------------------------------------
# fill.py  Activ and GatPoly fill of the sealed chip
# ----------------------------------------------------------------------
import os
import sys
import time

import pya


def fail(message):
    print(f"fill.py: {message}", file=sys.stderr)
    sys.exit(1)


start = time.time()
input_path = globals().get("input")
output_path = globals().get("output")
if not isinstance(input_path, str) or not isinstance(output_path, str):
    fail("give -rd input=IN.gds and -rd output=OUT.gds")
if not os.path.isfile(input_path):
    fail(f"no input layout {input_path}")

# ======================================================================
# Pattern and rules
# ======================================================================
# Sizes are in um. The Activ square and its 1.6 um space are the kit's
# own (AFil_size, AFil_space). The GatPoly bar crosses the square and
# ends 0.3 um past it, where GFil.j asks 0.18 um, which leaves 1.0 um
# between bars for GFil.c (0.8 um). The kit's LVS deck takes GatPoly
# filler out of its gates, so the crossing forms no device.
activ_size     = 3.4
poly_length    = 4.0
poly_width     = 1.4
pitch          = 5.0
tile_size      = 250.0
outline_margin = 1.5
fill_name      = "ActGatP_FILL_CELL"

activ_fill = (1, 22)
poly_fill  = (5, 22)
edge_seal  = (39, 0)

# The outline margin is the largest front-end fill space (AFil.i). Shapes
# outside every outline, the seal ring's among them, keep the fill away
# by their own rule.
#             layer  datatype  space
keep_rules = [(1,    0,        1.1),   # AFil.c1, GFil.d
              (1,    22,       1.0),   # AFil.b
              (1,    23,       0.0),   # Activ:nofill
              (5,    0,        1.1),   # AFil.c, GFil.d
              (5,    22,       1.0),   # GFil.c
              (5,    23,       0.0),   # GatPoly:nofill
              (6,    0,        1.1),   # AFil.c, GFil.d
              (7,    21,       1.1),   # GFil.d, nSD:block
              (14,   0,        1.1),   # GFil.d, pSD
              (26,   0,        1.1),   # AFil.e, GFil.f, TRANS
              (28,   0,        1.1),   # GFil.d, SalBlock
              (31,   0,        1.1),   # AFil.d, GFil.e, NWell
              (32,   0,        1.1),   # AFil.d, GFil.e, nBuLay
              (46,   21,       1.5)]   # AFil.i, PWell:block

# A placed cell with nothing but metal, via and text layers is a via or
# a metal fill cell and has no outline.
wiring_layers = {8, 10, 19, 29, 30, 49, 50, 63, 66, 67, 125, 126, 133, 134}

# ======================================================================
# Layout
# ======================================================================
layout = pya.Layout()
layout.read(input_path)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"{input_path} has {len(tops)} top cells, expected one")
top = tops[0]
dbu = layout.dbu
if layout.cell(fill_name) is not None:
    fail(f"{input_path} already holds {fill_name}")


def to_dbu(value):
    return int(round(value / dbu))


def find_layer(layer, datatype):
    return layout.find_layer(pya.LayerInfo(layer, datatype))


# ======================================================================
# Area inside the seal ring
# ======================================================================
seal_layer = find_layer(*edge_seal)
if seal_layer is None:
    fail(f"{input_path} has no seal ring (EdgeSeal {edge_seal[0]}/{edge_seal[1]})")
inside = pya.Region(top.begin_shapes_rec(seal_layer)).merged().holes()
if inside.is_empty():
    fail("the seal ring encloses no area")

# ======================================================================
# Cell outlines
# ======================================================================
outline_cells = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    used = [layer for layer in layout.layer_indexes() if not cell.bbox_per_layer(layer).empty()]
    if seal_layer in used:
        continue
    if any(layout.get_info(layer).layer not in wiring_layers for layer in used):
        outline_cells.add(index)
if not outline_cells:
    fail(f"{input_path} places no cells")

# Outlines and keep-outs go to a scratch layer of the top cell, so that
# each tile reads only its own shapes through the layout's box tree. The
# layer is deleted before the layout is written.
keep_layer = layout.insert_layer(pya.LayerInfo())
keep_shapes = top.shapes(keep_layer)
margin = to_dbu(outline_margin)
outline_count = 0
for instance in top.each_inst():
    if instance.cell_index in outline_cells:
        cell_box = instance.cell.bbox()
        for trans in instance.cell_inst.each_cplx_trans():
            keep_shapes.insert(cell_box.transformed(trans).enlarged(margin, margin))
            outline_count += 1

# ======================================================================
# Keep-outs outside the outlines
# ======================================================================
for layer, datatype, space in keep_rules:
    index = find_layer(layer, datatype)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_cells(list(outline_cells))
    region = pya.Region(shapes).merged()
    if space > 0:
        region = region.sized(to_dbu(space))
    keep_shapes.insert(region)

# ======================================================================
# Fill cell
# ======================================================================
fill_cell = layout.create_cell(fill_name)
activ_left = (poly_length - activ_size) / 2
poly_bottom = (activ_size - poly_width) / 2
fill_cell.shapes(layout.layer(*activ_fill)).insert(
    pya.DBox(activ_left, 0, activ_left + activ_size, activ_size).to_itype(dbu))
fill_cell.shapes(layout.layer(*poly_fill)).insert(
    pya.DBox(0, poly_bottom, poly_length, poly_bottom + poly_width).to_itype(dbu))
footprint = fill_cell.bbox()

# ======================================================================
# Fill in tiles
# ======================================================================
# Tiles are whole pitches of one grid from the layout origin, so every
# fill cell lies in exactly one tile and the pattern runs on unbroken
# across the tile edges.
step = to_dbu(pitch)
tile = to_dbu(tile_size) // step * step
area = inside.bbox()
row_step = pya.Vector(step, 0)
column_step = pya.Vector(0, step)
origin = pya.Point(0, 0)
tiles = 0
for y in range(area.bottom // step * step, area.top, tile):
    for x in range(area.left // step * step, area.right, tile):
        tile_box = pya.Box(x, y, x + tile, y + tile)
        region = inside & pya.Region(tile_box)
        if region.is_empty():
            continue
        excluded = pya.Region(top.begin_shapes_rec_touching(keep_layer, tile_box))
        top.fill_region(region, fill_cell.cell_index(), footprint, row_step, column_step,
                        origin, exclude_area=excluded)
        tiles += 1

layout.delete_layer(keep_layer)

# ======================================================================
# Result
# ======================================================================
fill_count = sum(parent.inst().size() for parent in fill_cell.each_parent_inst())
if fill_count == 0:
    fail("no fill cell fits, nothing written")

# Zero time stamps, so that a rebuild repeats the file byte for byte
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output_path, options)
if not os.path.isfile(output_path) or os.path.getsize(output_path) == 0:
    fail(f"{output_path} was not written")

die = top.dbbox()
die_area = die.width() * die.height()
activ_area = fill_count * activ_size * activ_size
poly_area = fill_count * poly_length * poly_width
print(f"fill.py: {outline_count} cell outlines, {tiles} tiles, {fill_count} fill cells")
print(f"fill.py: Activ fill {activ_area:.0f} um2 ({100 * activ_area / die_area:.2f}% of the die), "
      f"GatPoly fill {poly_area:.0f} um2 ({100 * poly_area / die_area:.2f}%)")
print(f"fill.py: {output_path}, {time.time() - start:.1f} s, {pya.Timer.memory_size() / 2**20:.0f} MB")
