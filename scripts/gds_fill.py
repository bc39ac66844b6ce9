# ============================================================================
# gds_fill.py : tiled density fill of the chip inside its seal ring
# ============================================================================

import argparse
import multiprocessing
import time

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--die", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                    help="outline in um of a level without seal ring")
parser.add_argument("--start", help="filled GDS of the same base layers, whose fill is kept on every layer "
                    "whose drawn shapes are unchanged (a metal-only ECO)")
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu
started = time.time()


def um(value):
    return int(round(value / dbu))


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def note(text):
    print(f"gds_fill: {time.time() - started:6.1f} s  {text}", flush=True)


# ----------------------------------------------------------------------------
# Fill boundary and keep-outs
# ----------------------------------------------------------------------------

# Fill stays 5 um inside the seal ring's inner edge. A partition has no seal
# ring, and its fill stays 2 um inside its outline, clear of the top's wires
# that end on its pins.
if args.die:
    x0, y0, x1, y1 = args.die
    boundary = db.Region(db.Box(um(x0), um(y0), um(x1), um(y1))).sized(-um(2.0))
else:
    seal = flat(39, 0).merged()
    boundary = seal.holes().sized(-um(5.0))
if boundary.is_empty():
    raise SystemExit("gds_fill: no fill boundary (no seal ring and no --die)")

# Device-layer fill never lies over a cell, and every cell outline is kept
# 1.2 um clear, which covers the spacing rules to the cells' own wells,
# diffusion and poly. Metal fill keeps off the outlines of the pads, the
# SRAMs and the partition, whose abstract blocks its layers over its whole
# outline, and otherwise only spaces itself from the drawn metal.
# The outlines stay unmerged, as boxes, so that tests against them stay
# quick; a merged outline of the rows is one polygon of the whole core.
cell_outlines = db.Region()
block_outlines = db.Region()
cell_outlines.merged_semantics = False
block_outlines.merged_semantics = False
block_classes = ("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "RM_IHPSG13_", "training")
for inst in top.each_inst():
    name = layout.cell(inst.cell_index).name
    if name.startswith("VIA_") or name == "sealring":
        continue
    cell_outlines.insert(inst.bbox())
    if name.startswith(block_classes):
        block_outlines.insert(inst.bbox())
note(f"{cell_outlines.count()} cell outlines, {block_outlines.count()} block outlines")


def grid(area, width, height, pitch_x, pitch_y, offset_x=0.0, offset_y=0.0):
    """Boxes of one size on a pitch that lie wholly inside the area."""
    box = area.bbox()
    if box.empty():
        return db.Region()
    tiles = db.Region()
    x0 = (box.left // um(pitch_x)) * um(pitch_x) + um(offset_x)
    y0 = (box.bottom // um(pitch_y)) * um(pitch_y) + um(offset_y)
    y = y0
    while y < box.top:
        x = x0
        while x < box.right:
            tiles.insert(db.Box(x, y, x + um(width), y + um(height)))
            x += um(pitch_x)
        y += um(pitch_y)
    return tiles.inside(area)


def place(region, number, datatype):
    top.shapes(layer(number, datatype)).insert(region)


# ----------------------------------------------------------------------------
# Activ and GatPoly
# ----------------------------------------------------------------------------

# One pattern carries both: an Activ box of 5.0 x 4.0 um and a GatPoly box
# of 2.6 x 4.0 um, 1.1 um apart, on a pitch of 9.8 x 5.0 um. That is 41%
# Activ and 21% GatPoly where nothing else stands.
if args.start:
    start_layout = db.Layout()
    start_layout.read(args.start)
    start_top = start_layout.top_cell()
    if start_layout.dbu != dbu or start_top.name != top.name:
        raise SystemExit(f"gds_fill: {args.start} is not a start of {args.gds}")


def start_fill(number):
    """The fill squares of one layer in the start GDS."""
    index = start_layout.find_layer(number, 22)
    if index is None:
        raise SystemExit(f"gds_fill: the start has no fill on layer {number}")
    return db.Region(start_top.shapes(index))


def drawn(source, source_top, number):
    """Every shape of a layer but the fill, flat."""
    shapes = db.Region()
    for datatype in (0, 2):
        index = source.find_layer(number, datatype)
        if index is not None:
            shapes += db.Region(source_top.begin_shapes_rec(index))
    return shapes


# A metal-only ECO keeps the base layers' fill as the masks already made.
if args.start:
    activ = start_fill(1)
    gatpoly = start_fill(5)
    for number in (1, 5):
        if not (drawn(layout, top, number) ^ drawn(start_layout, start_top, number)).is_empty():
            raise SystemExit(f"gds_fill: base layer {number} differs from the start")
else:
    device_area = boundary - cell_outlines.sized(um(1.2))
    activ = grid(device_area, 5.0, 4.0, 9.8, 5.0)
    gatpoly = grid(device_area, 2.6, 4.0, 9.8, 5.0, offset_x=6.1)
place(activ, 1, 22)
place(gatpoly, 5, 22)
note(f"Activ {activ.count()} boxes, GatPoly {gatpoly.count()} boxes{' from the start' if args.start else ''}")

# ----------------------------------------------------------------------------
# Metal and top metal
# ----------------------------------------------------------------------------

# A square is kept only outside the block outlines and where, grown by its
# spacing, it touches no metal and no square placed before it. The metal is read from
# the top cell's wiring and the cells that are no blocks, since the blocks'
# insides are kept out whole. On Metal1 the standard cells are kept out by
# their outlines, which spares reading their dense Metal1.
via_cells = [cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")]
small_cells = [
    cell.cell_index() for cell in layout.each_cell()
    if cell.cell_index() != top.cell_index() and not cell.name.startswith(block_classes + ("sealring",))
]


def loose(region):
    region.merged_semantics = False
    return region


def wiring(number, cells):
    shapes = loose(db.Region())
    for datatype in (0, 2):
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        shapes_iterator = top.begin_shapes_rec(index)
        shapes_iterator.unselect_all_cells()
        shapes_iterator.select_cells([top.cell_index()] + cells)
        shapes = loose(shapes + db.Region(shapes_iterator))
    return shapes


def clear(squares, obstacles, margin):
    grown = loose(squares.sized(um(margin)))
    kept = loose(grown.not_interacting(obstacles))
    return loose(kept.sized(-um(margin)))


def fill_metal(job):
    number, tiers, spacing, fill_spacing = job
    if number == 8:
        metal = wiring(number, via_cells)
        blocks = cell_outlines
    else:
        metal = wiring(number, small_cells)
        blocks = block_outlines
    area = boundary - blocks.sized(um(spacing))
    placed = loose(db.Region())
    for size, pitch, offset in tiers:
        squares = loose(grid(area, size, size, pitch, pitch, offset, offset))
        squares = clear(squares, metal, spacing)
        squares = clear(squares, placed, fill_spacing)
        placed = loose(placed + squares)
    boxes = [(box.left, box.bottom, box.right, box.top) for box in (polygon.bbox() for polygon in placed.each())]
    return number, boxes


# Metal1 to Metal5 keep 0.43 um from drawn metal; top metal keeps 3 um and
# stays under its 10 um width limit. Each tier is a size, a pitch and an
# offset, in um. On Metal2 to Metal5 the large squares fill open areas to
# 72%, below the 75% that any 800 um window may hold, and 1 um squares, the
# smallest filler allowed, go between the wires of the routed logic on
# three offset grids, 0.45 um apart, which that logic needs to reach 25%.
small_tiers = ((4.0, 4.7, 0.0), (2.0, 2.45, 0.0), (1.0, 1.45, 0.0), (1.0, 1.45, 0.72), (1.0, 1.45, 0.36))
jobs = [(8, ((4.0, 4.6, 0.0), (2.0, 2.6, 0.0)), 0.43, 0.6)]
jobs += [(number, small_tiers, 0.43, 0.45) for number in (10, 30, 50, 67)]

# A partition leaves its top metals to the top, whose grid crosses it on
# TopMetal2.
if not args.die:
    jobs += [(number, ((8.0, 11.0, 0.0),), 3.05, 3.0) for number in (126, 134)]

# With a start, a layer whose drawn shapes are unchanged keeps its fill,
# and only the changed layers are filled anew.
if args.start:
    kept_jobs = []
    for job in jobs:
        number = job[0]
        if (drawn(layout, top, number) ^ drawn(start_layout, start_top, number)).is_empty():
            fill = start_fill(number)
            top.shapes(layer(number, 22)).insert(fill)
            note(f"layer {number}: unchanged, {fill.count()} squares kept")
        else:
            note(f"layer {number}: changed, filled anew")
            kept_jobs.append(job)
    jobs = kept_jobs

# The layers are independent, so each is filled in a process of its own.
with multiprocessing.get_context("fork").Pool(max(len(jobs), 1)) as pool:
    for number, boxes in pool.imap(fill_metal, jobs):
        shapes = top.shapes(layer(number, 22))
        for box in boxes:
            shapes.insert(db.Box(*box))
        note(f"layer {number}: {len(boxes)} squares")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

# No time stamps, so that the same layout always gives the same file
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
note(f"written {args.out}")
