#!/usr/bin/env python3
# ==============================================================================
# fill.py : Activ, GatPoly and metal fill of the sealed GDS
# ==============================================================================

import argparse
import multiprocessing
import sys
import time

import klayout.db as db

# ------------------------------------------------------------------------------
# Rules and patterns (um)
# ------------------------------------------------------------------------------

FILL_DATATYPE   = 22
NOFILL_DATATYPE = 23
DRAWN_DATATYPES = (0, 2, 24)
NO_METAL_FILL   = (160, 0)
TRANS           = (26, 0)
EDGE_SEAL       = (39, 0)

SEAL_MARGIN = 5.0
TILE        = 200.0
HALO        = 10.0

# Activ squares under GatPoly bars. Neighbouring bars abut, so a row of
# squares carries one bar that ends 0.21 um past its outer squares (end cap
# 0.18), and bars of neighbouring rows stay 1.62 um apart (0.8). Both keep
# 1.6 um from every cell outline, which covers their spacings to Activ,
# GatPoly, Cont, NWell, pSD and PWell:block (1.0 to 1.5).
SQUARE         = 4.0
SQUARE_GAP     = 0.42
BAR            = 2.8
BAR_CAP        = 0.21
DEVICE_KEEPOUT = 1.6
DEVICE_SEAM    = 1.0

# Each pass fills what the ones before it left, with boxes given as (width,
# height, pitch x, pitch y). After the squares come bars along the layer's
# routing direction, which fit between wires. The Metal1 bars sit between the
# rails of the 3.78 um rows, which reach 0.22 um into the row.
ROW_PITCH   = 3.78
RAIL_EDGE   = 0.22
METAL_SPACE = 0.6
ROW_BAR     = ROW_PITCH - 2 * RAIL_EDGE - 2 * METAL_SPACE

ROWS    = [(4.0, 4.0, 4.8, 4.8), (4.0, ROW_BAR, 4.6, ROW_PITCH), (1.0, ROW_BAR, 1.6, ROW_PITCH),
           (1.0, 1.0, 1.6, 1.6)]
ACROSS  = [(4.0, 4.0, 4.8, 4.8), (4.0, 1.0, 4.6, 1.6), (1.0, 1.0, 1.6, 1.6)]
UPRIGHT = [(4.0, 4.0, 4.8, 4.8), (1.0, 4.0, 1.6, 4.6), (1.0, 1.0, 1.6, 1.6)]
SPARSE  = [(3.0, 3.0, 4.8, 4.8), (3.0, 1.0, 4.8, 2.4)]
TIGHT   = [(4.0, 4.0, 4.42, 4.42), (1.0, 4.0, 1.42, 4.42), (1.0, 1.0, 1.42, 1.42)]
TOP     = [(8.0, 8.0, 11.2, 11.2), (5.0, 5.0, 8.2, 8.2)]

# Metal2 takes the rule's own 0.42 um, since the via landings leave it little
# room: at 0.6 um it reached 32.8% against the 35% minimum. Metal5 is fill
# over the macros too and is kept sparse, or it nears the 60% maximum.
#  name         layer  space to drawn  space between fill  passes
METALS = [
    ("Metal1",    8,   METAL_SPACE,    0.6,                ROWS),
    ("Metal2",    10,  0.42,           0.42,               TIGHT),
    ("Metal3",    30,  METAL_SPACE,    0.6,                ACROSS),
    ("Metal4",    50,  METAL_SPACE,    0.6,                UPRIGHT),
    ("Metal5",    67,  METAL_SPACE,    0.6,                SPARSE),
    ("TopMetal1", 126, 3.0,            3.0,                TOP),
    ("TopMetal2", 134, 3.0,            3.0,                TOP),
]
LAYERS = ["Activ", "GatPoly"] + [metal[0] for metal in METALS]

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------
# Every fill shape in the notch goes into a cell of its own, so that the next
# revision can remove it as one set. The notch takes Activ and GatPoly at a
# pitch of its own, since at the core's pitch the 800 um window over it
# reached 71.7% of Activ, above the 65% maximum, and with none it fell to
# 7.3%, below the 25% minimum. Metal1 to Metal4 take a fixed grid of squares
# at 30.9%, since the core's fill of 75 to 82% would push Metal2 over the 75%
# maximum in the windows over the notch, and none leaves them below 25%.
# Metal2 and Metal4 are shifted by half a pitch so that squares on
# neighbouring layers do not stack.
NOTCH_CELL     = "ttm_notch_fill"
NOTCH_PITCH    = 6.0
NOTCH_METALS   = ("Metal1", "Metal2", "Metal3", "Metal4")
NOTCH_SQUARE   = 4.0
NOTCH_STEP     = 7.2
NOTCH_SHIFTED  = {"Metal2", "Metal4"}
NOTCH_MARGIN   = 1.0

# The macros obstruct Metal1 to Metal4 alone, and Metal5 fill over them is
# needed in the 800 um windows across the macro rows.
OVER_MACROS = {"Metal5"}

MACRO_PREFIXES = ("RM_IHPSG13_",)
PAD_PREFIXES   = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")
VIA_PREFIX     = "VIA_"
SEAL_PREFIX    = "sealring"

# ------------------------------------------------------------------------------
# Layout, shared by the workers after fork
# ------------------------------------------------------------------------------

layout = None
top = None
inner = None
notch = None
tiles = []
selected = set()
watched = {}
cell_shapes = {}
scratch = db.Layout()
fill_cells = {}


def um(value):
    return int(round(value / layout.dbu))


def raw(region):
    region.merged_semantics = False
    return region


def watch(name, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is not None:
        watched.setdefault(name, []).append(index)


# A logic cell counts as one box on a layer. Fill cells and vias, with two
# shapes or fewer, keep their own, so that fill reaches between the rails.
def shapes_of(cell):
    entries = cell_shapes.get(cell.cell_index())
    if entries is None:
        entries = []
        for indexes in watched.values():
            for index in indexes:
                boxes = []
                shapes = cell.begin_shapes_rec(index)
                while not shapes.at_end() and len(boxes) <= 2:
                    boxes.append(shapes.shape().bbox().transformed(shapes.trans()))
                    shapes.next()
                if len(boxes) > 2:
                    boxes = [cell.bbox_per_layer(index)]
                if boxes:
                    entries.append((index, boxes))
        cell_shapes[cell.cell_index()] = entries
    return entries


def gather(box):
    cells, blocks, pads = raw(db.Region()), raw(db.Region()), raw(db.Region())
    drawn = {index: raw(db.Region()) for indexes in watched.values() for index in indexes}
    for inst in top.each_overlapping_inst(box):
        name = inst.cell.name
        if name.startswith(SEAL_PREFIX):
            continue
        if name.startswith(MACRO_PREFIXES + PAD_PREFIXES):
            blocks.insert(inst.bbox())
        if name.startswith(PAD_PREFIXES):
            pads.insert(inst.bbox())
        if not name.startswith(VIA_PREFIX):
            cells.insert(inst.bbox())
        entries = shapes_of(inst.cell)
        for trans in inst.cell_inst.each_cplx_trans():
            for index, boxes in entries:
                for shape in boxes:
                    drawn[index].insert(shape.transformed(trans))
    for index, region in drawn.items():
        shapes = top.begin_shapes_rec_overlapping(index, box)
        shapes.max_depth = 0
        region.insert(shapes)
    return cells, blocks, pads, drawn


def layer_region(drawn, name):
    region = raw(db.Region())
    for index in watched.get(name, []):
        region += drawn[index]
    return region


# ------------------------------------------------------------------------------
# Placing boxes
# ------------------------------------------------------------------------------

def place(allowed, width, height, pitch_x, pitch_y):
    """Boxes on a grid of their own in each polygon of allowed, wherever they fit."""
    size = (um(width), um(height))
    if size not in fill_cells:
        cell = scratch.create_cell(f"fill_{size[0]}_{size[1]}")
        cell.shapes(scratch.layer(0, 0)).insert(db.Box(0, 0, *size))
        fill_cells[size] = cell.cell_index()
    target = scratch.create_cell("target")
    target.fill_region(allowed, fill_cells[size], db.Box(0, 0, *size), db.Vector(um(pitch_x), 0),
                       db.Vector(0, um(pitch_y)), None, None, db.Vector(), None)
    boxes = raw(db.Region())
    for inst in target.each_inst():
        for trans in inst.cell_inst.each_trans():
            boxes.insert(db.Box(0, 0, *size).transformed(trans))
    scratch.delete_cell(target.cell_index())
    return boxes


# Two polygons of allowed that touch at a corner get grids of their own, and
# their boxes can meet there. Such boxes are dropped.
def too_close(shapes, gap):
    merged = shapes.dup()
    merged.merged_semantics = True
    pairs = merged.space_check(um(gap))
    return shapes.interacting(pairs.polygons(1)) if not pairs.is_empty() else raw(db.Region())


def run_passes(allowed, passes, gap):
    placed = raw(db.Region())
    for width, height, pitch_x, pitch_y in passes:
        shapes = place(allowed, width, height, pitch_x, pitch_y)
        shapes -= too_close(shapes, gap)
        placed += shapes
        allowed = allowed - shapes.sized(um(gap))
    return placed


def boxes_of(region):
    return [(b.left, b.bottom, b.right, b.top) for b in (polygon.bbox() for polygon in region.each())]


# ------------------------------------------------------------------------------
# One tile
# ------------------------------------------------------------------------------

# Fill keeps half its own gap from the tile's edges, since each tile sets
# grids of its own.
def within(tile, gap):
    return inner & db.Region(tile.enlarged(-um(gap / 2), -um(gap / 2)))


def device_fill(tile, cells, drawn):
    keepout = um(DEVICE_KEEPOUT)
    obstacles = raw(cells.sized(keepout) + layer_region(drawn, "device").sized(keepout))
    obstacles += layer_region(drawn, "trans").sized(um(1.1))
    allowed = within(tile, DEVICE_SEAM) - obstacles

    # Sparse in the notch, with the seam of a tile between it and the rest
    pitch = SQUARE + SQUARE_GAP
    footprints = place(allowed - notch.sized(um(DEVICE_SEAM)), pitch, SQUARE, pitch, pitch)
    footprints += place(allowed & notch, pitch, SQUARE, NOTCH_PITCH, NOTCH_PITCH)
    activ, gatpoly = raw(db.Region()), raw(db.Region())
    for x1, y1, x2, y2 in boxes_of(footprints):
        activ.insert(db.Box(x1 + um(BAR_CAP), y1, x2 - um(BAR_CAP), y1 + um(SQUARE)))
        gatpoly.insert(db.Box(x1, y1 + um((SQUARE - BAR) / 2), x2, y1 + um((SQUARE + BAR) / 2)))

    # A square goes with its bar
    close = too_close(activ, SQUARE_GAP) + too_close(gatpoly, 0.8)
    activ -= activ.interacting(close)
    gatpoly = gatpoly.interacting(activ)
    return boxes_of(activ), boxes_of(gatpoly)


def metal_obstacles(name, space, blocks, pads, drawn):
    obstacles = raw(layer_region(drawn, "no metal") + layer_region(drawn, name + " nofill"))
    obstacles += layer_region(drawn, name).sized(um(space))
    obstacles += (pads if name in OVER_MACROS else blocks).sized(um(space))
    obstacles += layer_region(drawn, "trans").sized(um(4.9 if name.startswith("Top") else 1.0))
    return obstacles


# Fill inside the notch keeps its own gap and its space to drawn shapes from
# the notch's edges, where the fill outside may end.
def notch_margin(space, gap):
    return um(max(NOTCH_MARGIN, space, gap))


def fill_tile(tile_index):
    tile = tiles[tile_index]
    cells, blocks, pads, drawn = gather(tile.enlarged(um(HALO), um(HALO)))
    result = {name: [] for name in LAYERS}

    # Activ and GatPoly
    if not selected or "Activ" in selected:
        result["Activ"], result["GatPoly"] = device_fill(tile, cells, drawn)

    # Metals
    for name, layer, space, gap, passes in METALS:
        if selected and name not in selected:
            continue
        allowed = within(tile, gap) - metal_obstacles(name, space, blocks, pads, drawn)
        if name in NOTCH_METALS:
            allowed -= notch
        else:
            allowed -= notch - notch.sized(-notch_margin(space, gap))
        result[name] = boxes_of(run_passes(allowed, passes, gap))
    return tile_index, result


# One grid over the whole notch, since tiles would break its rows at their
# seams
def fill_notch(name):
    _, _, space, gap, _ = next(metal for metal in METALS if metal[0] == name)
    _, blocks, pads, drawn = gather(notch.bbox().enlarged(um(HALO), um(HALO)))
    area = inner & notch.sized(-notch_margin(space, gap))
    allowed = area - metal_obstacles(name, space, blocks, pads, drawn)

    origin = area.bbox().p1
    if name in NOTCH_SHIFTED:
        origin += db.Vector(um(NOTCH_STEP / 2), um(NOTCH_STEP / 2))
    size = um(NOTCH_SQUARE)
    target = scratch.create_cell("notch")
    square = scratch.create_cell(f"notch_{name}")
    square.shapes(scratch.layer(0, 0)).insert(db.Box(0, 0, size, size))
    target.fill_region(allowed, square.cell_index(), db.Box(0, 0, size, size),
                       db.Vector(um(NOTCH_STEP), 0), db.Vector(0, um(NOTCH_STEP)), origin)
    boxes = []
    for inst in target.each_inst():
        for trans in inst.cell_inst.each_trans():
            box = db.Box(0, 0, size, size).transformed(trans)
            boxes.append((box.left, box.bottom, box.right, box.top))
    scratch.delete_cell(target.cell_index())
    return name, boxes


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    global layout, top, inner, notch, selected

    parser = argparse.ArgumentParser(description="Adds Activ, GatPoly and metal fill to a sealed GDS.")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--notch", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="core notch, whose fill goes into a cell of its own (um)")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--layers", nargs="+", choices=["Activ"] + LAYERS[2:],
                        help="fill these layers alone (Activ brings GatPoly)")
    parser.add_argument("--report")
    args = parser.parse_args()

    start = time.time()
    selected = set(args.layers or [])
    layout = db.Layout()
    layout.read(args.input)
    scratch.dbu = layout.dbu
    if len(layout.top_cells()) != 1:
        sys.exit("fill: the GDS must have exactly one top cell")
    top = layout.top_cell()
    if args.notch and layout.cell(NOTCH_CELL) is not None:
        sys.exit(f"fill: the GDS already holds a cell {NOTCH_CELL}")

    # Device layers in the top cell itself would escape the cell outlines
    for layer in ((1, 0), (5, 0), (6, 0), (31, 0)):
        index = layout.find_layer(*layer)
        if index is not None and not top.shapes(index).is_empty():
            sys.exit(f"fill: the top cell holds shapes on {layer[0]}/{layer[1]}")

    # Shapes that keep fill away
    for name, layer, *_ in METALS:
        for datatype in DRAWN_DATATYPES + (FILL_DATATYPE,):
            watch(name, layer, datatype)
        watch(name + " nofill", layer, NOFILL_DATATYPE)
    for layer in (1, 5):
        for datatype in (FILL_DATATYPE, NOFILL_DATATYPE):
            watch("device", layer, datatype)
    watch("no metal", *NO_METAL_FILL)
    watch("trans", *TRANS)

    # Fill area inside the seal ring
    seal_index = layout.find_layer(*EDGE_SEAL)
    if seal_index is None:
        sys.exit("fill: no seal ring (EdgeSeal 39/0) in the GDS")
    inner = db.Region(top.begin_shapes_rec(seal_index)).merged().holes().sized(-um(SEAL_MARGIN))
    notch = raw(db.Region())
    if args.notch:
        notch.insert(db.DBox(*args.notch).to_itype(layout.dbu))

    # Tiles
    bbox = inner.bbox()
    step = um(TILE)
    for y in range(bbox.bottom, bbox.top, step):
        for x in range(bbox.left, bbox.right, step):
            tiles.append(db.Box(x, y, min(x + step, bbox.right), min(y + step, bbox.top)))

    notch_jobs = [name for name in NOTCH_METALS if args.notch and (not selected or name in selected)]
    with multiprocessing.get_context("fork").Pool(args.jobs) as pool:
        notch_results = pool.map_async(fill_notch, notch_jobs)
        results = pool.map(fill_tile, range(len(tiles)))
        notch_results = dict(notch_results.get())
    filled = time.time()

    # Notch cell, once under the top cell with no transformation
    notch_cell = None
    if args.notch:
        notch_cell = layout.create_cell(NOTCH_CELL)
        top.insert(db.CellInstArray(notch_cell.cell_index(), db.Trans()))
    notch_box = notch.bbox()

    # Shapes into the top cell, or into the notch cell when inside the notch
    numbers = {"Activ": 1, "GatPoly": 5}
    numbers.update({name: layer for name, layer, *_ in METALS})
    counts, areas, notch_counts, notch_areas = {}, {}, {}, {}
    for name in LAYERS:
        index = layout.layer(numbers[name], FILL_DATATYPE)
        boxes = [box for _, result in results for box in result[name]] + notch_results.get(name, [])
        count, area, notch_count, notch_area = 0, 0, 0, 0
        for x1, y1, x2, y2 in boxes:
            box = db.Box(x1, y1, x2, y2)
            if notch_cell is not None and box.inside(notch_box):
                notch_cell.shapes(index).insert(box)
                notch_count += 1
                notch_area += box.area()
            elif box.overlaps(notch_box):
                sys.exit(f"fill: {name} fill at {box.to_dtype(layout.dbu)} um crosses the notch's edge")
            else:
                top.shapes(index).insert(box)
            count += 1
            area += box.area()
        counts[name], areas[name] = count, area * layout.dbu ** 2
        notch_counts[name], notch_areas[name] = notch_count, notch_area * layout.dbu ** 2

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    layout.write(args.output, options)
    written = time.time()

    # Report
    die_area = top.dbbox().area()
    notch_um2 = notch_box.area() * layout.dbu ** 2 if notch_cell is not None else 1.0
    lines = [f"{'Layer':<10} {'Shapes':>9} {'Fill (mm2)':>11} {'Of die (%)':>11} "
             f"{'In notch':>9} {'Of notch (%)':>13}"]
    for name in LAYERS:
        lines.append(f"{name:<10} {counts[name]:>9} {areas[name] / 1e6:>11.3f} "
                     f"{100 * areas[name] / die_area:>11.2f} {notch_counts[name]:>9} "
                     f"{100 * notch_areas[name] / notch_um2:>13.2f}")
    if notch_cell is not None:
        lines.append(f"Notch fill in cell {NOTCH_CELL}, notch {notch_box.width() * layout.dbu:.0f} x "
                     f"{notch_box.height() * layout.dbu:.0f} um")
    lines.append(f"{len(tiles)} tiles on {args.jobs} processes, filled in {filled - start:.0f} s, "
                 f"written in {written - filled:.0f} s")
    print("\n".join(lines))
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
