#!/usr/bin/env python3
# ==============================================================================
# check_fill.py : filled GDS against the sealed one and the plan
# ==============================================================================
"""check_fill.py [--self-test] --notch X1 Y1 X2 Y2 SEALED.gds FILLED.gds

Checks that the filled GDS differs from the sealed one only by fill shapes
(datatype 22) in the top cell, that no fill lies outside the seal ring, that
the notch holds no metal fill below Metal5, that no Activ or GatPoly fill lies over
a cell outline, that only Metal5 and the top metals reach over the macros
and that fill keeps to the 5 nm grid. Exits 1 on any miss, and 2 when the check cannot run. --self-test
plants one fault of each kind in the filled layout and passes only if each is
caught by its own check.
"""

import argparse
import sys

import klayout.db as db

FILL_DATATYPE = 22
EDGE_SEAL     = (39, 0)
GRID_UM       = 0.005

# Activ, GatPoly and Metal1 to Metal4
BELOW_METAL5 = (1, 5, 8, 10, 30, 50)
DEVICE       = (1, 5)
NOTCH_FREE   = (8, 10, 30, 50)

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


def fill_region(layout, layer):
    index = layout.find_layer(layer, FILL_DATATYPE)
    if index is None:
        return db.Region()
    return db.Region(layout.top_cell().shapes(index))


def outlines(layout, prefixes=None):
    region = db.Region()
    for inst in layout.top_cell().each_inst():
        name = inst.cell.name
        if name.startswith((VIA_PREFIX, SEAL_PREFIX)):
            continue
        if prefixes is None or name.startswith(prefixes):
            region.insert(inst.bbox())
    return region


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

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
            if cell.child_instances() != other.child_instances():
                misses.append(f"top cell has {other.child_instances()} instances, "
                              f"not {cell.child_instances()}")
        if before != after:
            changed = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
            misses.append(f"cell {cell.name} changed on " + ", ".join(f"{l}/{d}" for l, d in changed))
    for cell in filled.each_cell():
        if sealed.cell(cell.name) is None:
            misses.append(f"cell {cell.name} is new")
    return misses


def check_seal(filled):
    index = filled.find_layer(*EDGE_SEAL)
    if index is None:
        raise CannotRun("no seal ring (EdgeSeal 39/0)")
    inside = db.Region(filled.top_cell().begin_shapes_rec(index)).merged().holes()
    misses = []
    for info in filled.layer_infos():
        if info.datatype == FILL_DATATYPE:
            outside = fill_region(filled, info.layer) - inside
            if not outside.is_empty():
                misses.append(f"{outside.count()} fill shapes on {info.layer}/22 reach outside the seal "
                              f"ring, first at {outside.bbox()}")
    return misses


def check_notch(filled, notch):
    misses = []
    for layer in NOTCH_FREE:
        overlap = fill_region(filled, layer) & notch
        if not overlap.is_empty():
            misses.append(f"fill on {layer}/22 in the notch, {overlap.area() * filled.dbu ** 2:.1f} um2")
    return misses


def check_outlines(filled):
    misses = []
    cells = outlines(filled)
    for layer in DEVICE:
        over = fill_region(filled, layer) & cells
        if not over.is_empty():
            misses.append(f"{layer}/22 fill over cell outlines, first at {over.bbox()}")
    macros = outlines(filled, MACRO_PREFIXES)
    pads = outlines(filled, PAD_PREFIXES)
    for layer in BELOW_METAL5[2:]:
        over = fill_region(filled, layer) & macros
        if not over.is_empty():
            misses.append(f"{layer}/22 fill over a macro, first at {over.bbox()}")
    for info in filled.layer_infos():
        if info.datatype == FILL_DATATYPE:
            over = fill_region(filled, info.layer) & pads
            if not over.is_empty():
                misses.append(f"{info.layer}/22 fill over a pad, first at {over.bbox()}")
    return misses


def check_grid(filled):
    grid = int(round(GRID_UM / filled.dbu))
    misses = []
    for info in filled.layer_infos():
        if info.datatype == FILL_DATATYPE:
            shapes = fill_region(filled, info.layer)
            shapes.merged_semantics = False
            off = shapes.grid_check(grid, grid)
            if not off.is_empty():
                misses.append(f"{off.count()} fill vertices on {info.layer}/22 lie off the "
                              f"{GRID_UM * 1000:.0f} nm grid, first at {off.bbox()}")
    return misses


CHECKS = {
    "cells":    lambda sealed, filled, notch: check_cells(sealed, filled),
    "seal":     lambda sealed, filled, notch: check_seal(filled),
    "notch":    lambda sealed, filled, notch: check_notch(filled, notch),
    "outlines": lambda sealed, filled, notch: check_outlines(filled),
    "grid":     lambda sealed, filled, notch: check_grid(filled),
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

def plant(filled, fault, notch):
    """Adds one fault to the filled layout and returns the shape to take out again."""
    top = filled.top_cell()
    um = lambda value: int(round(value / filled.dbu))
    if fault == "cells":
        cell = next(inst.cell for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_fill"))
        return cell.shapes(filled.layer(8, 0)).insert(db.Box(0, 0, um(0.2), um(0.2)))
    if fault == "seal":
        return top.shapes(filled.layer(126, FILL_DATATYPE)).insert(db.Box(um(5), um(5), um(15), um(15)))
    if fault == "notch":
        center = notch.bbox().center()
        return top.shapes(filled.layer(30, FILL_DATATYPE)).insert(db.Box(center, center + db.Vector(um(1), um(1))))
    if fault == "outlines":
        inst = next(inst for inst in top.each_inst() if inst.cell.name.startswith("sg13g2_inv"))
        center = inst.bbox().center()
        return top.shapes(filled.layer(1, FILL_DATATYPE)).insert(db.Box(center, center + db.Vector(um(1), um(1))))
    if fault == "grid":
        return top.shapes(filled.layer(67, FILL_DATATYPE)).insert(db.Box(um(500), um(500), um(501) + 2, um(501)))
    raise ValueError(fault)


def self_test(sealed, filled, notch):
    failed = run_checks(sealed, filled, notch)
    if failed:
        print(f"self-test: the filled GDS fails already ({', '.join(failed)})")
        return False
    for fault in CHECKS:
        shape = plant(filled, fault, notch)
        failed = run_checks(sealed, filled, notch)
        shape.delete()
        if fault not in failed:
            print(f"self-test: the {fault} fault was missed")
            return False
        if set(failed) != {fault}:
            print(f"self-test: the {fault} fault also failed {', '.join(sorted(set(failed) - {fault}))}")
            return False
        print(f"self-test: the {fault} fault was caught: {failed[fault][0]}")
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
