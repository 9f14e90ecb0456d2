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

# Metal2, the sparsest layer in the logic, takes the free area itself,
# cut into pieces of at most 4.58 um (MFil.a2 allows 5 um) with the
# filler spacing between them, wherever a 1 um square fits (MxFil.a1),
# and without the pieces that break the filler's width or spacing.
# On Metal3 and Metal4 bars of 1 um by 4.58 um run along the routing
# direction and fill a channel between wires to 92% of its length, and
# squares take what the bars leave. Metal5 gets squares only: its straps
# and wires already cover 43% of the die, and more would bring it near
# the 60% maximum.
#              layer  drawing  filler  nofill  slit  pattern
metal_layers = [(10,  0,       22,     23,     24,   "pieces"),       # Metal2
                (30,  0,       22,     23,     24,   "horizontal"),   # Metal3
                (50,  0,       22,     23,     24,   "vertical"),     # Metal4
                (67,  0,       22,     23,     24,   "squares")]      # Metal5
pin_datatype = 2
metal_space  = 0.42   # MFil.c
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
# Each filler is placed with a footprint of half the spacing around it,
# and footprints never overlap, in one free polygon or across polygons
# and tiles, since each lies inside its own. Free polygons are the free
# area less drawn metal, the kit's filler and TRANS, sized so that with
# the footprint's half they keep the full spacing. The origins are then
# moved down onto the 5 nm manufacturing grid, for which footprints and
# keep-outs each hold 5 nm more.
grid = to_dbu(0.005)
half = to_dbu(space / 2) + grid
tile = to_dbu(tile_size)
area = inside.bbox()
summary = []
filler_cells = []


def make_cell(name, layer, datatype, width, height):
    if layout.cell(name) is not None:
        fail(f"{input_path} already holds {name}")
    cell = layout.create_cell(name)
    cell.shapes(layout.layer(layer, datatype)).insert(pya.DBox(0, 0, width, height).to_itype(dbu))
    filler_cells.append(cell.cell_index())
    return cell


# Pieces of the free area: a grid of cells, one tile wide, with the
# filler spacing between them
def piece_grid(tile_box):
    pitch = to_dbu(bar + space)
    cells = pya.Region()
    for y in range(tile_box.bottom, tile_box.top, pitch):
        for x in range(tile_box.left, tile_box.right, pitch):
            cells.insert(pya.Box(x, y, x + to_dbu(bar), y + to_dbu(bar)))
    return cells


opening = to_dbu(square / 2)
for layer, drawing, filler, nofill, slit, pattern in metal_layers:
    cells = []
    if pattern == "vertical":
        cells.append(make_cell(f"M{layer}_BAR_FILL_CELL", layer, filler, square, bar))
    elif pattern == "horizontal":
        cells.append(make_cell(f"M{layer}_BAR_FILL_CELL", layer, filler, bar, square))
    if pattern != "pieces":
        cells.append(make_cell(f"M{layer}_SQUARE_FILL_CELL", layer, filler, square, square))
    passes = []
    for cell in cells:
        footprint = cell.bbox().enlarged(half, half)
        passes.append((cell, footprint, pya.Vector(footprint.width(), 0), pya.Vector(0, footprint.height())))
    piece_shapes = top.shapes(layout.layer(layer, filler)) if pattern == "pieces" else None
    piece_count = 0
    piece_area = 0
    for y in range(area.bottom, area.top, tile):
        for x in range(area.left, area.right, tile):
            tile_box = pya.Box(x, y, x + tile, y + tile)
            region = inside & pya.Region(tile_box)
            if region.is_empty():
                continue
            # Shapes of the input layout only: this script's own filler
            # is kept apart by the footprints.
            read_box = tile_box.enlarged(to_dbu(trans_space), to_dbu(trans_space))
            metal = (shapes_in(layer, drawing, read_box) + shapes_in(layer, pin_datatype, read_box)
                     + shapes_in(layer, filler, read_box))
            if pattern == "pieces":
                # Pieces stay half the spacing inside their tile, and
                # keep the whole spacing from everything else.
                keep = metal.sized(to_dbu(metal_space))
                keep += shapes_in(*trans, read_box).sized(to_dbu(trans_space))
                keep += shapes_in(layer, nofill, read_box) + shapes_in(layer, slit, read_box)
                keep += shapes_in(*no_filler, read_box)
                free = (region & pya.Region(tile_box.enlarged(-half, -half))) - keep
                free = free.sized(-opening).sized(opening)
                pieces = (free & piece_grid(tile_box)).sized(-opening).sized(opening)
                # The opening can leave two pieces, or two arms of one,
                # closer than the spacing or a neck under the width.
                # Every piece at such a place is left out.
                markers = (pieces.space_check(to_dbu(space)).polygons()
                           + pieces.width_check(to_dbu(square)).polygons())
                if not markers.is_empty():
                    pieces = pieces.not_interacting(markers.sized(grid))
                for polygon in pieces.each_merged():
                    piece_shapes.insert(polygon)
                    piece_count += 1
                piece_area += pieces.area()
                continue
            keep = metal.sized(to_dbu(metal_space) - half + grid)
            keep += shapes_in(*trans, read_box).sized(to_dbu(trans_space) - half + grid)
            keep += (shapes_in(layer, nofill, read_box) + shapes_in(layer, slit, read_box)).sized(half)
            keep += shapes_in(*no_filler, read_box).sized(half)
            free = region - keep
            # Each pass fills with an origin chosen for each free polygon
            # and hands on what its footprints leave.
            for cell, footprint, row_step, column_step in passes:
                if free.is_empty():
                    break
                left = pya.Region()
                top.fill_region(free, cell.cell_index(), footprint, row_step, column_step, None, left)
                free = left
    if pattern == "pieces":
        if piece_count == 0:
            fail(f"no filler fits on layer {layer}")
        summary.append((layer, f"{piece_count} pieces", piece_area * dbu * dbu))
        continue
    counts = [sum(parent.inst().size() for parent in cell.each_parent_inst()) for cell in cells]
    if sum(counts) == 0:
        fail(f"no filler fits on layer {layer}")
    bars = counts[0] if len(cells) == 2 else 0
    squares = counts[-1]
    summary.append((layer, f"{bars} bars and {squares} squares", bars * square * bar + squares * square * square))

# ======================================================================
# Manufacturing grid
# ======================================================================
# Every placement is moved down onto the grid. Array steps are whole
# multiples of it already.
moved = 0
for instance in list(top.each_inst()):
    if instance.cell_index not in filler_cells:
        continue
    trans = instance.trans
    shift = pya.Vector(trans.disp.x // grid * grid - trans.disp.x, trans.disp.y // grid * grid - trans.disp.y)
    if instance.is_regular_array() and (instance.a.x % grid or instance.a.y % grid
                                        or instance.b.x % grid or instance.b.y % grid):
        fail("a filler array steps off the manufacturing grid")
    if shift.x or shift.y:
        instance.transform(pya.Trans(shift))
        moved += 1

layout.write(output_path)
if not os.path.isfile(output_path) or os.path.getsize(output_path) == 0:
    fail(f"{output_path} was not written")

die = top.dbbox()
die_area = die.width() * die.height()
for layer, counts, added in summary:
    print(f"metal_fill.py: layer {layer}: {counts}, {added:.0f} um2 ({100 * added / die_area:.2f}% of the die)")
print(f"metal_fill.py: {moved} placements moved onto the 5 nm grid")
print(f"metal_fill.py: {output_path}, {time.time() - start:.1f} s, {pya.Timer.memory_size() / 2**20:.0f} MB")
