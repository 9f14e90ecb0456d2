# ----------------------------------------------------------------------
# metal_fill.py  Dense Metal2 to Metal5 fill between routed wires
# ----------------------------------------------------------------------
import os
import sys
import time

import pya


def fail(message):
    print(f"metal_fill.py: {message}", file=sys.stderr)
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
# The kit's metal fill places 1 um squares on a 3 um grid and blocks of
# four on a 6 um grid, which fit only in open areas: between the routed
# wires of the logic Metal2 to Metal5 stayed at 12 to 25% in 800 um
# windows. Here 1 um squares (MxFil.a1) at 0.42 um spacing (MxFil.b) are
# placed with an origin chosen for each free polygon, so that they reach
# into the channels between wires. Sizes are in um.
square    = 1.0
bar       = 4.58
space     = 0.42
tile_size = 250.0
edge_seal = (39, 0)
trans     = (26, 0)
no_filler = (160, 0)

# Bars of 1 um by 4.58 um run along each layer's routing direction and
# fill a channel between wires to 92% of its length. Squares then take
# what the bars leave. No filler may exceed 5 um (MFil.a2). Metal5 gets
# squares only: its straps and wires already cover 43% of the die, and
# bars would bring it near the 60% maximum.
#              layer  drawing  filler  nofill  slit  bars
metal_layers = [(10,  0,       22,     23,     24,   "vertical"),     # Metal2
                (30,  0,       22,     23,     24,   "horizontal"),   # Metal3
                (50,  0,       22,     23,     24,   "vertical"),     # Metal4
                (67,  0,       22,     23,     24,   None)]           # Metal5
pin_datatype = 2
metal_space  = 0.42   # as the kit's fill keeps from drawn metal
trans_space  = 1.0    # MxFil.d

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


def to_dbu(value):
    return int(round(value / dbu))


def find_layer(layer, datatype):
    return layout.find_layer(pya.LayerInfo(layer, datatype))


def shapes_in(layer, datatype, box):
    index = find_layer(layer, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec_touching(index, box))


seal_layer = find_layer(*edge_seal)
if seal_layer is None:
    fail(f"{input_path} has no seal ring (EdgeSeal {edge_seal[0]}/{edge_seal[1]})")
inside = pya.Region(top.begin_shapes_rec(seal_layer)).merged().holes()
if inside.is_empty():
    fail("the seal ring encloses no area")

# ======================================================================
# Fill in tiles
# ======================================================================
# Tiles overlap nothing: a square is placed only where it lies wholly in
# its tile, and the keep-outs are read with a margin around the tile, so
# squares of neighbouring tiles keep their space by the margin.
tile = to_dbu(tile_size)
halo = to_dbu(max(metal_space, trans_space, space) + 1.0)
margin = pya.Vector(to_dbu(space), to_dbu(space))
area = inside.bbox()
summary = []


def make_cell(name, layer, datatype, width, height):
    if layout.cell(name) is not None:
        fail(f"{input_path} already holds {name}")
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(0, 0, width, height).to_itype(dbu))
    return cell


for layer, drawing, filler, nofill, slit, direction in metal_layers:
    cells = []
    if direction == "vertical":
        cells.append(make_cell(f"M{layer}_BAR_FILL_CELL", layer, filler, square, bar))
    elif direction == "horizontal":
        cells.append(make_cell(f"M{layer}_BAR_FILL_CELL", layer, filler, bar, square))
    cells.append(make_cell(f"M{layer}_SQUARE_FILL_CELL", layer, filler, square, square))
    passes = []
    for cell in cells:
        box = cell.bbox()
        passes.append((cell, box, pya.Vector(box.width() + margin.x, 0), pya.Vector(0, box.height() + margin.y)))
    for y in range(area.bottom, area.top, tile):
        for x in range(area.left, area.right, tile):
            tile_box = pya.Box(x, y, x + tile, y + tile)
            read_box = tile_box.enlarged(halo, halo)
            region = inside & pya.Region(tile_box)
            if region.is_empty():
                continue
            # Fill of the previous tiles is in the filler layer too.
            metal = (shapes_in(layer, drawing, read_box) + shapes_in(layer, pin_datatype, read_box)
                     + shapes_in(layer, filler, read_box))
            keep = metal.sized(to_dbu(metal_space))
            keep += shapes_in(*trans, read_box).sized(to_dbu(trans_space))
            keep += shapes_in(layer, nofill, read_box) + shapes_in(layer, slit, read_box)
            keep += shapes_in(*no_filler, read_box)
            free = region - keep
            # Each pass fills with an origin chosen for each free polygon
            # and hands on what is left, less the spacing around its fill.
            for cell, box, row_step, column_step in passes:
                if free.is_empty():
                    break
                left = pya.Region()
                top.fill_region(free, cell.cell_index(), box, row_step, column_step, None, left, margin)
                free = left
    counts = [sum(parent.inst().size() for parent in cell.each_parent_inst()) for cell in cells]
    if sum(counts) == 0:
        fail(f"no filler fits on layer {layer}")
    bars = counts[0] if len(cells) == 2 else 0
    squares = counts[-1]
    summary.append((layer, bars, squares, bars * square * bar + squares * square * square))

layout.write(output_path)
if not os.path.isfile(output_path) or os.path.getsize(output_path) == 0:
    fail(f"{output_path} was not written")

die = top.dbbox()
die_area = die.width() * die.height()
for layer, bars, squares, added in summary:
    print(f"metal_fill.py: layer {layer}: {bars} bars and {squares} squares, "
          f"{added:.0f} um2 ({100 * added / die_area:.2f}% of the die)")
print(f"metal_fill.py: {output_path}, {time.time() - start:.1f} s, {pya.Timer.memory_size() / 2**20:.0f} MB")
