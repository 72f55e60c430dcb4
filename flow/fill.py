import multiprocessing
import sys
import time

import klayout.db as db

input_path, output_path = sys.argv[1], sys.argv[2]
workers = int(sys.argv[3]) if len(sys.argv) > 3 else 4
start = time.time()

layout = db.Layout()
layout.read(input_path)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# FILL AREA
# Fill stays 5 um inside the seal ring's inner edge, the spacing that the
# seal ring rules ask of Activ.
seal = db.Region(top.begin_shapes_rec(layer(39, 0)))
if seal.is_empty():
    sys.exit("no seal ring (EdgeSeal) in the layout")
fill_area = seal.merged().holes().sized(-um(5.0))
die = top.bbox()

# CELL OUTLINES
# Pad cells and bond pads get no fill on any layer. SRAMs get none on the
# layers that their abstract covers, because their bit cells are empty
# placeholders in the kit's GDS. Activ and GatPoly fill never goes over a
# cell. The routing's vias are cells too, and are left out here.
pad_prefixes = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
sram_prefix = "RM_IHPSG13_"
seal_cells = {inst.cell_index for inst in top.each_inst() if inst.cell.name.startswith("sealring")}


def outlines(box):
    pads, srams, cells = db.Region(), db.Region(), db.Region()
    for inst in top.each_overlapping_inst(box):
        name = inst.cell.name
        if inst.cell_index in seal_cells or name.lower().startswith("via"):
            continue
        outline = inst.bbox()
        cells.insert(outline)
        if name.startswith(pad_prefixes):
            pads.insert(outline)
        elif name.startswith(sram_prefix):
            srams.insert(outline)
    return pads, srams, cells


def shapes(box, specs):
    region = db.Region()
    for spec in specs:
        region.insert(top.begin_shapes_rec_touching(layer(*spec), box))
    return region


# FILL SETTINGS
# Metal fill is a grid of squares, 0.45 um from metal (MFil.c 0.42 um) and
# 1 um from TRANS. A square that meets a wire is cut, and each piece keeps
# its largest rectangle of at least 1 um, so that fill reaches into routing
# gaps with no notch (MFil.a1 1 um, MFil.b 0.42 um). Squares and gaps set
# the density in open areas.
metal_layers = {
    "Metal1": dict(number=8, square=3.0, gap=1.2, sram=True),
    "Metal2": dict(number=10, square=4.0, gap=0.8, sram=True),
    "Metal3": dict(number=30, square=4.0, gap=0.8, sram=True),
    "Metal4": dict(number=50, square=3.0, gap=1.2, sram=True),
    "Metal5": dict(number=67, square=3.0, gap=1.2, sram=False),
}
metal_spacing = 0.45
metal_width = 1.0
fill_spacing = 0.42

# TopMetal fill is placed as whole 6 um squares, 3.05 um from TopMetal
# (TM1Fil.c 3 um) and 4.9 um from TRANS.
top_metal_layers = {
    "TopMetal1": dict(number=126, square=6.0, gap=4.0),
    "TopMetal2": dict(number=134, square=6.0, gap=4.0),
}
top_metal_spacing = 3.05

# Activ and GatPoly fill is one unit: Activ 4.6 x 5.0 um under GatPoly
# 5.0 x 3.0 um, which overhangs it by 0.2 um at both ends (GFil.j 0.18 um).
# A unit is placed only where its 5 x 5 um outline keeps 1.15 um to Activ,
# GatPoly, Cont, pSD, nSD:block and SalBlock (AFil.c, GFil.d 1.1 um), to
# both sides of NWell and nBuLay edges (AFil.d, GFil.e) and to TRANS, and
# 1.55 um to PWell:block edges (AFil.i 1.5 um).
unit_pitch = 6.0
unit_size = 5.0
activ_box = (0.2, 0.0, 4.8, 5.0)
gatpoly_box = (0.0, 1.0, 5.0, 4.0)
device_spacing = 1.15
well_spacing = 1.15
pwell_block_spacing = 1.55

tile_size = 100.0


# TILES
def grid_boxes(tile, pitch, size):
    # Squares whose lower left corner lies in the tile, on a grid from the
    # die's origin, so that neighbouring tiles never overlap.
    boxes = db.Region()
    x = -(-tile.left // um(pitch)) * um(pitch)
    while x < tile.right:
        y = -(-tile.bottom // um(pitch)) * um(pitch)
        while y < tile.top:
            boxes.insert(db.Box(x, y, x + um(size), y + um(size)))
            y += um(pitch)
        x += um(pitch)
    return boxes


def band(region, distance):
    return region.sized(um(distance)) - region.sized(-um(distance))


def moved(box, corner):
    left, bottom, right, top = box
    return (corner.x + um(left), corner.y + um(bottom), corner.x + um(right), corner.y + um(top))


def largest_rectangle(polygon):
    # The largest rectangle of at least the minimum width among the piece's
    # horizontal and vertical slabs. One rectangle a piece leaves no notch.
    if polygon.is_box():
        candidates = [polygon.bbox()]
    else:
        candidates = []
        for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
            for part in polygon.decompose_trapezoids(mode):
                if part.is_box():
                    candidates.append(part.bbox())
    best = None
    for box in candidates:
        if box.width() >= um(metal_width) and box.height() >= um(metal_width):
            if best is None or box.area() > best.area():
                best = box
    return best


def spaced(boxes):
    # Pieces of one square on both sides of a wire's corner can face each
    # other diagonally closer than the fill spacing (MFil.b 0.42 um), so the
    # smaller box of each such pair is dropped. Boxes of different squares
    # lie at least a grid gap apart.
    while True:
        region = db.Region()
        for box in boxes:
            region.insert(box)
        pairs = region.space_check(um(fill_spacing), False, db.Metrics.Euclidian)
        if pairs.is_empty():
            return boxes
        dropped = set()
        for pair in pairs.each():
            near = pair.bbox().enlarged(1, 1)
            facing = [index for index, box in enumerate(boxes) if box.touches(near) and index not in dropped]
            if len(facing) >= 2:
                dropped.add(min(facing, key=lambda index: boxes[index].area()))
        if not dropped:
            sys.exit(f"fill: {pairs.count()} fill spacing faults that no box explains")
        boxes = [box for index, box in enumerate(boxes) if index not in dropped]


def fill_tile(tile):
    halo = tile.enlarged(um(12.0), um(12.0))
    outside = db.Region(halo) - (fill_area & db.Region(halo))
    pads, srams, cells = outlines(halo)
    result = {}

    for settings in metal_layers.values():
        number = settings["number"]
        keep = shapes(halo, [(number, 0), (number, 2), (number, 23), (number, 24), (160, 0)])
        keep = keep.sized(um(metal_spacing))
        keep += shapes(halo, [(26, 0)]).sized(um(1.0))
        keep += pads.sized(um(metal_spacing))
        if settings["sram"]:
            keep += srams.sized(um(metal_spacing))
        # Squares that reach the seal ring's corners are dropped whole, so that
        # no fill takes its 45 degree edges.
        squares = grid_boxes(tile, settings["square"] + settings["gap"], settings["square"])
        squares = squares.not_interacting(outside)
        boxes = [polygon.bbox() for polygon in squares.not_interacting(keep).each()]
        pieces = (squares.interacting(keep) - keep).merged()
        for piece in pieces.each():
            box = largest_rectangle(piece)
            if box is not None:
                boxes.append(box)
        boxes = spaced(boxes)
        result[(number, 22)] = [(box.left, box.bottom, box.right, box.top) for box in boxes]

    for settings in top_metal_layers.values():
        number = settings["number"]
        keep = shapes(halo, [(number, 0), (number, 2), (number, 23), (number, 24), (160, 0)])
        keep = keep.sized(um(top_metal_spacing))
        keep += shapes(halo, [(26, 0)]).sized(um(4.9))
        keep += pads.sized(um(top_metal_spacing))
        keep += outside
        squares = grid_boxes(tile, settings["square"] + settings["gap"], settings["square"])
        placed = squares.not_interacting(keep)
        result[(number, 22)] = [str(polygon) for polygon in placed.each()]

    devices = shapes(halo, [(1, 0), (1, 2), (1, 20), (5, 0), (5, 2), (6, 0), (14, 0), (7, 21), (28, 0)])
    keep = devices.sized(um(device_spacing))
    keep += band(shapes(halo, [(31, 0), (32, 0)]).merged(), well_spacing)
    keep += band(shapes(halo, [(46, 21)]).merged(), pwell_block_spacing)
    keep += shapes(halo, [(26, 0)]).sized(um(device_spacing))
    keep += shapes(halo, [(1, 23), (5, 23)])
    keep += cells
    keep += outside
    units = grid_boxes(tile, unit_pitch, unit_size).not_interacting(keep)
    corners = [unit.bbox().p1 for unit in units.each()]
    result[(1, 22)] = [moved(activ_box, corner) for corner in corners]
    result[(5, 22)] = [moved(gatpoly_box, corner) for corner in corners]
    return result


tiles = []
x = die.left
while x < die.right:
    y = die.bottom
    while y < die.top:
        tiles.append(db.Box(x, y, min(x + um(tile_size), die.right), min(y + um(tile_size), die.top)))
        y += um(tile_size)
    x += um(tile_size)

# Workers are forked after the layout is read and share it.
with multiprocessing.get_context("fork").Pool(workers) as pool:
    results = pool.map(fill_tile, tiles, chunksize=4)
print(f"fill of {len(tiles)} tiles in {time.time() - start:.0f} s")

# SHAPES
# Fill goes into the top cell as plain shapes on the filler datatype.
area = {}
for result in results:
    for (number, datatype), items in result.items():
        shapes_out = top.shapes(layer(number, datatype))
        for item in items:
            if isinstance(item, str):
                polygon = db.Polygon.from_s(item)
            else:
                polygon = db.Polygon(db.Box(*item))
            shapes_out.insert(polygon)
            area[number] = area.get(number, 0) + polygon.area()

die_area = die.area()
for number, total in sorted(area.items()):
    print(f"fill on layer {number}/22: {total * dbu * dbu:.0f} um2, {100.0 * total / die_area:.2f}% of the die")

layout.write(output_path)
print(f"written {output_path} in {time.time() - start:.0f} s")
