#!/usr/bin/env python3
# ==============================================================================
# check_fill.py : filled GDS against the sealed one and the plan
# ==============================================================================
"""check_fill.py [--self-test] --notch X1 Y1 X2 Y2 SEALED.gds FILLED.gds

Exits 1 on any miss, and 2 when the check cannot run. With --self-test each
planted fault must fail its own check and no other.
"""

import argparse
import sys

import klayout.db as db

FILL_DATATYPE   = 22
DRAWN_DATATYPES = (0, 2)
EDGE_SEAL       = (39, 0)
GRID_UM         = 0.005

# Activ, GatPoly and Metal1 to Metal4
BELOW_METAL5 = (1, 5, 8, 10, 30, 50)
DEVICE       = (1, 5)
NOTCH_METALS = (8, 10, 30, 50)

NOTCH_CELL     = "ttm_notch_fill"
VIA_PREFIX     = "VIA_"
SEAL_PREFIX    = "sealring"
MACRO_PREFIXES = ("RM_IHPSG13_",)
PAD_PREFIXES   = ("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner", "bondpad_")


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        raise CannotRun(f"{path} has {len(layout.top_cells())} top cells")
    return layout


def shape_counts(layout, cell):
    counts = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def instance_counts(cell):
    counts = {}
    for inst in cell.each_inst():
        counts[inst.cell.name] = counts.get(inst.cell.name, 0) + inst.cell_inst.size()
    return counts


def notch_cell(layout):
    return layout.cell(NOTCH_CELL)


def raw(region):
    region.merged_semantics = False
    return region


def top_fill(layout, layer):
    index = layout.find_layer(layer, FILL_DATATYPE)
    if index is None:
        return raw(db.Region())
    return raw(db.Region(layout.top_cell().shapes(index)))


# The notch cell's fill, placed as its instances place it
def cell_fill(layout, layer):
    region = raw(db.Region())
    cell, index = notch_cell(layout), layout.find_layer(layer, FILL_DATATYPE)
    if cell is None or index is None:
        return region
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells([cell.cell_index()])
    region.insert(shapes)
    return region


def fill_region(layout, layer):
    return raw(top_fill(layout, layer) + cell_fill(layout, layer))


def fill_layers(layout):
    return sorted({info.layer for info in layout.layer_infos() if info.datatype == FILL_DATATYPE})


def outlines(layout):
    cells, macros, pads = db.Region(), db.Region(), db.Region()
    for inst in layout.top_cell().each_inst():
        name = inst.cell.name
        if name.startswith((VIA_PREFIX, SEAL_PREFIX)) or name == NOTCH_CELL:
            continue
        cells.insert(inst.bbox())
        if name.startswith(MACRO_PREFIXES):
            macros.insert(inst.bbox())
        if name.startswith(PAD_PREFIXES):
            pads.insert(inst.bbox())
    return cells, macros, pads


def um2(layout, region):
    return region.area() * layout.dbu ** 2


def at(layout, region):
    box = region.bbox().to_dtype(layout.dbu)
    return f"({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um"


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# The one new cell is the notch cell, and the top cell gains its instance
def check_cells(sealed, filled):
    misses = []
    if sealed.top_cell().name != filled.top_cell().name:
        return [f"top cell {filled.top_cell().name} is not {sealed.top_cell().name}"]
    for cell in sealed.each_cell():
        other = filled.cell(cell.name)
        if other is None:
            misses.append(f"cell {cell.name} is missing")
            continue
        before, after = shape_counts(sealed, cell), shape_counts(filled, other)
        if cell.cell_index() == sealed.top_cell().cell_index():
            after = {key: count for key, count in after.items() if key[1] != FILL_DATATYPE}
            before = {key: count for key, count in before.items() if key[1] != FILL_DATATYPE}
            placed, kept = instance_counts(other), instance_counts(cell)
            placed.pop(NOTCH_CELL, None)
            if placed != kept:
                changed = sorted(name for name in set(placed) | set(kept) if placed.get(name) != kept.get(name))
                misses.append(f"top cell instances changed for {', '.join(changed[:5])}")
        elif cell.child_instances() != other.child_instances():
            misses.append(f"cell {cell.name} has {other.child_instances()} instances, "
                          f"not {cell.child_instances()}")
        if before != after:
            changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
            misses.append(f"cell {cell.name} changed on " + ", ".join(f"{l}/{d}" for l, d in changed))
    for cell in filled.each_cell():
        if sealed.cell(cell.name) is None and cell.name != NOTCH_CELL:
            misses.append(f"cell {cell.name} is new")
    return misses


def check_seal(filled):
    index = filled.find_layer(*EDGE_SEAL)
    if index is None:
        raise CannotRun("no seal ring (EdgeSeal 39/0)")
    inside = db.Region(filled.top_cell().begin_shapes_rec(index)).merged().holes()
    misses = []
    for layer in fill_layers(filled):
        outside = fill_region(filled, layer) - inside
        if not outside.is_empty():
            misses.append(f"{outside.count()} fill shapes on {layer}/22 reach outside the seal "
                          f"ring, at {at(filled, outside)}")
    return misses


# No design object on Metal1 to Metal4 in the notch: no cell, pad or macro,
# and no shape of the top cell or of a placed cell, whatever its datatype.
# The top cell's own fill is the split check's.
def check_notch(filled, notch):
    misses = []
    top = filled.top_cell()
    box = notch.bbox()
    for inst in top.each_overlapping_inst(box):
        name = inst.cell.name
        if not name.startswith((VIA_PREFIX, SEAL_PREFIX)) and name != NOTCH_CELL:
            misses.append(f"instance of {name} in the notch at {at(filled, db.Region(inst.bbox()))}")
    cell = notch_cell(filled)
    for index in filled.layer_indexes():
        info = filled.get_info(index)
        if info.layer not in NOTCH_METALS:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, box)
        if cell is not None:
            shapes.unselect_cells([cell.cell_index()])
        region, texts = raw(db.Region()), db.Texts()
        while not shapes.at_end():
            shape = shapes.shape()
            if info.datatype != FILL_DATATYPE or shapes.cell().cell_index() != top.cell_index():
                if shape.is_text():
                    texts.insert(shape.text.transformed(shapes.trans()))
                else:
                    region.insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()
        inside = region & notch
        if not inside.is_empty():
            misses.append(f"{info.layer}/{info.datatype} in the notch, {um2(filled, inside):.2f} um2 "
                          f"at {at(filled, inside)}")
        labels = texts.interacting(notch)
        if not labels.is_empty():
            misses.append(f"{labels.count()} labels on {info.layer}/{info.datatype} in the notch")
    return misses


# Fill that touches a wire is joined to its net by the extraction
def check_contact(filled, notch):
    misses = []
    top = filled.top_cell()
    cell = notch_cell(filled)
    near = notch.bbox().enlarged(1, 1)
    for layer in fill_layers(filled):
        fill = cell_fill(filled, layer)
        if fill.is_empty():
            continue
        drawn = db.Region()
        for datatype in DRAWN_DATATYPES:
            index = filled.find_layer(layer, datatype)
            if index is None:
                continue
            shapes = top.begin_shapes_rec_touching(index, near)
            if cell is not None:
                shapes.unselect_cells([cell.cell_index()])
            drawn.insert(shapes)
        touching = fill.interacting(drawn)
        if not touching.is_empty():
            misses.append(f"{touching.count()} notch fill shapes on {layer}/22 touch drawn shapes, "
                          f"at {at(filled, touching)}")
    return misses


# The notch cell holds fill alone, lies inside the notch, and is placed once
# in the top cell with no transformation
def check_notch_cell(filled, notch):
    cell = notch_cell(filled)
    if cell is None:
        return [f"no cell {NOTCH_CELL}"]
    misses = []
    top = filled.top_cell()
    placements = [inst for inst in top.each_inst() if inst.cell_index == cell.cell_index()]
    parents = [filled.cell(index).name for index in cell.each_parent_cell()]
    if parents != [top.name] or len(placements) != 1 or placements[0].cell_inst.size() != 1:
        misses.append(f"{NOTCH_CELL} is placed {sum(inst.cell_inst.size() for inst in placements)} times in "
                      f"{top.name} and has parents {', '.join(parents) or 'none'}")
    elif not placements[0].cplx_trans.is_unity():
        misses.append(f"{NOTCH_CELL} is placed with {placements[0].cplx_trans}")
    if cell.child_instances():
        misses.append(f"{NOTCH_CELL} holds {cell.child_instances()} instances")
    for index in filled.layer_indexes():
        shapes = cell.shapes(index)
        if shapes.is_empty():
            continue
        info = filled.get_info(index)
        if info.datatype != FILL_DATATYPE:
            misses.append(f"{NOTCH_CELL} holds {shapes.size()} shapes on {info.layer}/{info.datatype}")
            continue
        outside = raw(db.Region(shapes)) - notch
        if not outside.is_empty():
            misses.append(f"{outside.count()} shapes of {NOTCH_CELL} on {info.layer}/22 reach outside "
                          f"the notch, at {at(filled, outside)}")
    return misses


# Every fill shape in the notch belongs to the notch cell
def check_split(filled, notch):
    misses = []
    for layer in fill_layers(filled):
        inside = top_fill(filled, layer) & notch
        if not inside.is_empty():
            misses.append(f"top cell fill on {layer}/22 in the notch, {um2(filled, inside):.2f} um2 "
                          f"at {at(filled, inside)}")
    return misses


def check_outlines(filled):
    misses = []
    cells, macros, pads = outlines(filled)
    for layer in DEVICE:
        over = fill_region(filled, layer).overlapping(cells)
        if not over.is_empty():
            misses.append(f"{over.count()} {layer}/22 fill shapes over cell outlines, at {at(filled, over)}")
    for layer in BELOW_METAL5[2:]:
        over = fill_region(filled, layer).overlapping(macros)
        if not over.is_empty():
            misses.append(f"{over.count()} {layer}/22 fill shapes over a macro, at {at(filled, over)}")
    for layer in fill_layers(filled):
        over = fill_region(filled, layer).overlapping(pads)
        if not over.is_empty():
            misses.append(f"{over.count()} {layer}/22 fill shapes over a pad, at {at(filled, over)}")
    return misses


def check_grid(filled):
    grid = int(round(GRID_UM / filled.dbu))
    misses = []
    for layer in fill_layers(filled):
        off = fill_region(filled, layer).grid_check(grid, grid)
        if not off.is_empty():
            misses.append(f"{off.count()} fill vertices on {layer}/22 lie off the "
                          f"{GRID_UM * 1000:.0f} nm grid, at {at(filled, off)}")
    return misses


CHECKS = {
    "cells":      lambda sealed, filled, notch: check_cells(sealed, filled),
    "seal":       lambda sealed, filled, notch: check_seal(filled),
    "notch":      lambda sealed, filled, notch: check_notch(filled, notch),
    "contact":    lambda sealed, filled, notch: check_contact(filled, notch),
    "notch cell": lambda sealed, filled, notch: check_notch_cell(filled, notch),
    "split":      lambda sealed, filled, notch: check_split(filled, notch),
    "outlines":   lambda sealed, filled, notch: check_outlines(filled),
    "grid":       lambda sealed, filled, notch: check_grid(filled),
}


def run_checks(sealed, filled, notch):
    failed = {}
    for name, check in CHECKS.items():
        misses = check(sealed, filled, notch)
        if misses:
            failed[name] = misses
    return failed


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def first_instance(layout, prefix):
    for inst in layout.top_cell().each_inst():
        if inst.cell.name.startswith(prefix):
            return inst
    raise CannotRun(f"no instance of a {prefix} cell to plant a fault with")


def free_box(layout, notch, layer, width, height, keepout):
    """A box in the notch clear of the notch cell's fill on layer by keepout."""
    fill = cell_fill(layout, layer)
    bbox = notch.bbox()
    step = int(round(0.5 / layout.dbu))
    gap = int(round(keepout / layout.dbu))
    center = bbox.center()
    for dx in range(0, bbox.width() // 2, step):
        for dy in range(0, bbox.height() // 2, step):
            box = db.Box(center.x + dx, center.y + dy, center.x + dx + width, center.y + dy + height)
            if fill.interacting(db.Region(box.enlarged(gap, gap))).is_empty():
                return box
    raise CannotRun(f"no room in the notch clear of {layer}/22 fill")


def clear_of_drawn(layout, notch, layer):
    """A box just west of the notch, clear of drawn shapes on layer."""
    um = lambda value: int(round(value / layout.dbu))
    drawn = db.Region()
    for datatype in DRAWN_DATATYPES:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            drawn.insert(layout.top_cell().begin_shapes_rec(index))
    bbox = notch.bbox()
    for y in range(bbox.top - um(20), bbox.bottom, -um(5)):
        box = db.Box(bbox.left - um(3), y, bbox.left - um(1), y + um(2))
        if drawn.interacting(db.Region(box.enlarged(um(1), um(1)))).is_empty():
            return box
    raise CannotRun(f"no room west of the notch clear of {layer} shapes")


def clear_fill(layout, region):
    """Takes the notch cell's fill out of region, where the fill gives way to a design object."""
    cell = notch_cell(layout)
    taken = []
    for index in layout.layer_indexes():
        doomed = [shape for shape in cell.shapes(index).each_overlapping(region.bbox())
                  if not (db.Region(shape.polygon) & region).is_empty()]
        taken += [(index, shape.polygon) for shape in doomed]
        for shape in doomed:
            cell.shapes(index).erase(shape)

    def restore():
        for index, polygon in taken:
            cell.shapes(index).insert(polygon)
    return restore


def plant(sealed, filled, fault, notch):
    """Adds one fault and returns what takes it out again."""
    top = filled.top_cell()
    um = lambda value: int(round(value / filled.dbu))
    if fault == "cells":
        cell = first_instance(filled, "sg13g2_fill").cell
        shape = cell.shapes(filled.layer(8, 0)).insert(db.Box(0, 0, um(0.2), um(0.2)))
        return shape.delete
    if fault == "seal":
        shape = top.shapes(filled.layer(126, FILL_DATATYPE)).insert(db.Box(um(5), um(5), um(15), um(15)))
        return shape.delete

    # A wire and a cell in the notch are the routed layout's own, so they go
    # into both layouts, and the notch fill gives way to them
    if fault in ("notch wire", "notch instance"):
        if fault == "notch wire":
            box = free_box(filled, notch, 10, um(20), um(0.3), 1.0)
            plants = [layout.top_cell().shapes(layout.layer(10, 0)).insert(box) for layout in (sealed, filled)]
            restore = clear_fill(filled, db.Region(box.enlarged(um(1), um(1))))
        else:
            inst = first_instance(sealed, "sg13g2_inv_1")
            center = notch.bbox().center()
            plants = [layout.top_cell().insert(db.CellInstArray(layout.cell(inst.cell.name).cell_index(),
                                                                db.Trans(center)))
                      for layout in (sealed, filled)]
            restore = clear_fill(filled, db.Region(plants[1].bbox().enlarged(um(2), um(2))))

        def undo():
            for planted in plants:
                planted.delete()
            restore()
        return undo

    if fault == "contact":
        index = filled.find_layer(67, 0)
        wires = raw(db.Region(top.begin_shapes_rec_overlapping(index, notch.bbox()))) & notch.sized(-um(20))
        if wires.is_empty():
            raise CannotRun("no Metal5 wire in the notch to plant a fault against")
        wire = next(wires.each()).bbox()
        box = db.Box(wire.right, wire.bottom, wire.right + um(1), wire.bottom + um(1))
        shape = notch_cell(filled).shapes(filled.layer(67, FILL_DATATYPE)).insert(box)
        return shape.delete
    if fault == "notch datatype":
        box = free_box(filled, notch, 30, um(1), um(1), 1.0)
        shape = notch_cell(filled).shapes(filled.layer(30, 0)).insert(box)
        return shape.delete
    if fault == "notch outside":
        box = clear_of_drawn(filled, notch, 134)
        shape = notch_cell(filled).shapes(filled.layer(134, FILL_DATATYPE)).insert(box)
        return shape.delete
    if fault == "split":
        box = free_box(filled, notch, 30, um(1), um(1), 0.6)
        shape = top.shapes(filled.layer(30, FILL_DATATYPE)).insert(box)
        return shape.delete
    if fault == "outlines":
        center = first_instance(filled, "sg13g2_inv").bbox().center()
        shape = top.shapes(filled.layer(1, FILL_DATATYPE)).insert(db.Box(center, center + db.Vector(um(1), um(1))))
        return shape.delete
    if fault == "grid":
        shape = top.shapes(filled.layer(67, FILL_DATATYPE)).insert(db.Box(um(500), um(500), um(501) + 2, um(501)))
        return shape.delete
    raise ValueError(fault)


# Each fault and the one check that must catch it
FAULTS = [
    ("cells",          "cells"),
    ("seal",           "seal"),
    ("notch wire",     "notch"),
    ("notch instance", "notch"),
    ("contact",        "contact"),
    ("notch datatype", "notch cell"),
    ("notch outside",  "notch cell"),
    ("split",          "split"),
    ("outlines",       "outlines"),
    ("grid",           "grid"),
]


def self_test(sealed, filled, notch):
    failed = run_checks(sealed, filled, notch)
    if failed:
        print(f"self-test: the filled GDS fails already ({', '.join(failed)})")
        return False
    for fault, check in FAULTS:
        undo = plant(sealed, filled, fault, notch)
        failed = run_checks(sealed, filled, notch)
        undo()
        if check not in failed:
            print(f"self-test: the {fault} fault was missed by the {check} check")
            return False
        if set(failed) != {check}:
            print(f"self-test: the {fault} fault also failed {', '.join(sorted(set(failed) - {check}))}")
            return False
        print(f"self-test: the {fault} fault was caught by {check}: {failed[check][0]}")
    failed = run_checks(sealed, filled, notch)
    if failed:
        print(f"self-test: the layouts still fail after the faults were taken out ({', '.join(failed)})")
        return False
    return True


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Checks a filled GDS against the sealed one.")
    parser.add_argument("sealed")
    parser.add_argument("filled")
    parser.add_argument("--notch", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    try:
        sealed, filled = read(args.sealed), read(args.filled)
        notch = db.Region(db.DBox(*args.notch).to_itype(filled.dbu))
        if args.self_test:
            sys.exit(0 if self_test(sealed, filled, notch) else 1)
        failed = run_checks(sealed, filled, notch)
    except CannotRun as error:
        print(f"check_fill: cannot run: {error}")
        sys.exit(2)

    for name, misses in failed.items():
        for miss in misses:
            print(f"FAIL {name}: {miss}")
    if failed:
        sys.exit(1)
    print(f"check_fill: {args.filled} passes ({', '.join(CHECKS)})")


if __name__ == "__main__":
    main()
