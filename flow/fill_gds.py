"""Metal, active and poly fill"""

import argparse

import klayout.db as db


def log(message):
    print(f"Fill: {message}", flush=True)


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--seal-ring", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
store = db.DeepShapeStore()


def um(value):
    return int(round(value / dbu))


def drawn(layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    shapes = db.Region() if index is None else db.Region(top.begin_shapes_rec(index), store)
    return shapes + seal_shapes(layer, datatype)


def grown(region, distance):
    return region.sized(um(distance)).merged()


# Find the area inside the seal ring
seal = db.Layout()
seal.read(args.seal_ring)
seal.top_cell().flatten(True)
edge_seal = db.Region(seal.top_cell().begin_shapes_rec(seal.layer(39, 0))).merged()
inside = db.Region(edge_seal.bbox()) - edge_seal
inside = inside.merged().sized(-um(1.0))
inner = db.Region()
for polygon in inside.each():
    if not polygon.bbox().contains(edge_seal.bbox().center()) or polygon.area() < inner.area():
        continue
    inner = db.Region(polygon)
log(f"fill area inside the seal ring {inner.bbox()}")


# The seal ring's own shapes keep fill away like the design's, since it joins the GDS later
def seal_shapes(layer, datatype=0):
    index = seal.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(seal.top_cell().begin_shapes_rec(index))

# Collect cell outlines
# Pads keep the top metal fill out, and memories Metal1 to Metal4 fill. Every cell keeps
# out the device layers, which must never lie over a cell.
pads = db.Region()
memories = db.Region()
all_cells = db.Region()
for instance in top.each_inst():
    cell = instance.cell
    if cell.name.startswith("VIA"):
        continue
    box = db.Region(instance.bbox())
    all_cells += box
    if cell.name.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        pads += box
    elif cell.name.startswith("RM_IHPSG13"):
        memories += box
all_cells.merge()
pads.merge()
memories.merge()
if not all_cells.bbox().inside(inner.bbox()):
    raise SystemExit(f"Fill: the seal ring's inside {inner.bbox()} does not hold the cells {all_cells.bbox()}")
log(f"{all_cells.count()} cell outlines, {pads.count()} pad and {memories.count()} memory outlines")

trans = drawn(26)
fill = db.Layout()
fill.dbu = dbu
fill_top = fill.create_cell(top.name)


def place(area, layer, width, height, step_x, step_y, name, origin=db.Point(0, 0)):
    pattern = fill.create_cell(name)
    pattern.shapes(fill.layer(layer, 22)).insert(db.Box(0, 0, um(width), um(height)))
    area = area.merged()
    fill_top.fill_region(area, pattern.cell_index(), db.Box(0, 0, um(step_x), um(step_y)), origin)
    count = sum(1 for _ in fill_top.each_inst())
    log(f"layer {layer}: {name} placed, {count} fill instances so far")


# Fill Metal1 to Metal5
# Fill keeps 0.425 um from metal and 1 um from TRANS, over the pads too, and 0.425 um
# from other fill, so that it still keeps the rules' 0.42 um once snapped to the 5 nm grid.
# The tiles lie along each layer's routing direction. Open areas take tiles of 2 x 5 um
# with 1.2 um between them, about half the area, since tiles of 5 x 5 um 0.42 um apart
# took Metal1, Metal4 and Metal5 over the global density limit of 60%. Narrow tiles down
# to 1 x 1 um then fill what is left, and each free polygon gets its own grid origin,
# because the free area between routed wires is mostly narrow strips along the tracks.
# With 5 x 2 um tiles across the tracks on one global grid, Metal2 to Metal5 stayed
# under 25% in the 800 um windows over the densely routed centre of the core. Memories
# block Metal1 to Metal4 and take fill only on Metal5.
GRID = 0.005
FILL_SPACE = 0.425
OPEN_TILE = (2.0, 5.0, 1.2)
# Metal2 carries the cells' pin access and stayed at 24.98% in the 800 um window over the
# routed centre with that spacing, while its global density was 43.9%: its open tiles
# stand 0.6 um apart.
OPEN_SPACE = {10: 0.6}
NARROW_TILES = ((1.0, 5.0), (5.0, 1.0), (1.0, 3.0), (3.0, 1.0), (1.0, 2.0), (2.0, 1.0), (1.0, 1.0))
VERTICAL = {8: False, 10: True, 30: False, 50: True, 67: False}
for layer in (8, 10, 30, 50, 67):
    keep = grown(drawn(layer) + drawn(layer, 2), FILL_SPACE) + grown(trans, 1.0) + drawn(layer, 23)
    if layer != 67:
        keep += memories
    area = inner - keep
    open_across, open_along, open_space = OPEN_TILE
    tiles = [(open_across, open_along, OPEN_SPACE.get(layer, open_space))]
    tiles += [(across, along, FILL_SPACE) for across, along in NARROW_TILES]
    for across, along, space in tiles:
        width, height = (across, along) if VERTICAL[layer] else (along, across)
        placed = db.Region(fill_top.begin_shapes_rec(fill.layer(layer, 22)))
        place(area - grown(placed, FILL_SPACE), layer, width, height, width + space,
              height + space, f"metal_fill_{layer}_{width:g}x{height:g}", None)

# Fill TopMetal1 and TopMetal2
# Tiles of 5 x 10 um keep 3 um from the grid and 4.9 um from pads.
for layer in (126, 134):
    keep = grown(drawn(layer) + drawn(layer, 2), 3.0) + grown(pads, 4.9) + grown(trans, 1.0)
    area = inner - keep
    place(area, layer, 5.0, 10.0, 8.0, 13.0, f"top_metal_fill_{layer}")

# Fill Activ and GatPoly clear of every cell
# Only the area outside the cells can take them, so each layer is first cut to that area
# and 2 um around it, which keeps the sizing off the cells' own shapes.
free = inner - all_cells - grown(trans, 1.1)
window = free.sized(um(2.0))


def near_free(layer, datatype=0):
    return drawn(layer, datatype) & window


activ = near_free(1)
poly = near_free(5)
contact = near_free(6)
nwell = near_free(31)
keep_activ = grown(activ, 0.42) + grown(poly + contact, 1.1) + grown(nwell, 1.0)
keep_activ += grown(near_free(46, 21), 1.5) + near_free(1, 23)
ACTIV_TILE, ACTIV_STEP = 3.4, 4.6
place(free - keep_activ, 1, ACTIV_TILE, ACTIV_TILE, ACTIV_STEP, ACTIV_STEP, "activ_fill")

# GatPoly fill lies on the Activ fill's raster, so that each poly tile meets the Activ
# fill in one of two ways only, both allowed by the kit's fill rules: it crosses the Activ
# tile of its own raster cell from side to side, with end caps of 0.2 um beyond it (the
# rule's end cap is 0.18 um), or it stands clear of every Activ tile. On their own
# rasters, poly tiles had crossed Activ tiles at any offset, and ends inside an Activ tile
# or under 0.18 um beyond it broke that rule. In a raster cell of 4.6 um, whose Activ tile
# is 3.4 um square at its lower left, one poly tile 3.8 x 2.2 um crosses the Activ tile
# 0.6 um above its foot, and one of 3.8 x 0.8 um lies in the 1.2 um gap above it, 0.2 um
# clear of the Activ tiles on both sides. Poly tiles then stand 0.8 um apart (the rule's
# poly fill space) along and across the raster, and each is at least 0.8 um wide. A poly
# tile is placed wherever the poly may lie, whether or not its cell holds an Activ tile;
# either way its relation to the Activ fill is one of the two above.
POLY_END_CAP = 0.2
POLY_TILES = (("poly_fill_cross", 0.6, 2.2), ("poly_fill_gap", 3.6, 0.8))
keep_poly = grown(activ + poly + contact, 1.1) + grown(near_free(14), 1.1)
keep_poly += grown(near_free(7, 21) + near_free(28), 1.1) + grown(nwell, 1.1) + near_free(5, 23)
poly_area = (free - keep_poly).merged()
for name, foot, height in POLY_TILES:
    length = ACTIV_TILE + 2 * POLY_END_CAP
    pattern = fill.create_cell(name)
    tile = db.Box(0, 0, um(length), um(height))
    pattern.shapes(fill.layer(5, 22)).insert(tile)
    fill_top.fill_region(poly_area, pattern.cell_index(), tile, db.Vector(um(ACTIV_STEP), 0),
                         db.Vector(0, um(ACTIV_STEP)), db.Point(-um(POLY_END_CAP), um(foot)),
                         None, db.Vector(), None, db.Box())
    count = sum(1 for _ in fill_top.each_inst())
    log(f"layer 5: {name} placed, {count} fill instances so far")

fill_top.flatten(True)

# Snap the metal tiles to the 5 nm drawing grid
# Each free polygon's own grid origin lies anywhere. A tile's sides are whole multiples of
# the grid, so snapping moves it by under 2.5 nm and keeps its size.
for layer in (8, 10, 30, 50, 67):
    index = fill.layer(layer, 22)
    snapped = db.Region(fill_top.shapes(index)).snapped(um(GRID), um(GRID))
    fill_top.shapes(index).clear()
    fill_top.shapes(index).insert(snapped)
options = db.SaveLayoutOptions()
options.write_context_info = False
fill.write(args.out, options)
log(f"wrote {args.out}")
