#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : the kit's DRC decks on overlapping windows
# ==============================================================================
"""Runs the kit's KLayout DRC decks on overlapping windows of a GDS and merges the markers.

Each window is the layout clipped to a core box and a margin around it. A
marker counts only in the window whose core holds its centre, so the markers
that clipping makes along a window's outer edge, a margin away from its core,
are dropped. The margin must exceed the reach of every rule of the decks.

The GDS is read whole, with the layouts of the kit's macros and pads, so
rules broken where two of them meet are seen. The same decks run on each of
the kit's cells alone, and a marker that the cell gives by itself, at the
same place, is listed as the kit's own and not counted.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DRC_DIR = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc"

# Deck name, path and its settings. Both run flat, so markers are in the
# coordinates of the top cell, on one thread each.
DECKS = {
    "main":  (DRC_DIR + "/ihp-sg13g2.drc",
              ["run_mode=flat", "threads=1"]),
    "extra": (DRC_DIR + "/rule_decks/sg13g2_maximal.drc",
              ["run_mode=flat", "threads=1", "no_recommended=false"]),
}

# Recommended rules that the kit's bond pad breaks where it meets its I/O
# cell: the exit length of the pad's metal (7 um) and the space from the pad
# opening to the cell's Activ (11.2 um). They are listed and not counted
# there, as the sign-off's drc check does for the first.
PAD_RULES = ("Pad.fR", "Pad.d1R")
PAD_REACH = 11.2
BOND_PAD  = "bondpad_70x70"

# An unbroken Passiv ring round the seal ring: every window cuts the ring, and
# the sign-off's drc check judges it on the whole GDS
WHOLE_RING_RULES = ("Seal.n",)


# ------------------------------------------------------------------------------
# Windows and deck runs
# ------------------------------------------------------------------------------

def cut(gds, top, out, columns, rows, margin):
    """Writes one GDS a window; returns (name, core box, path) for each."""
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise RuntimeError(f"no cell {top} in {gds}")
    box = cell.dbbox()
    width = box.width() / columns
    height = box.height() / rows
    windows = []
    for row in range(rows):
        for column in range(columns):
            core = db.DBox(box.left + column * width, box.bottom + row * height,
                           box.left + (column + 1) * width, box.bottom + (row + 1) * height)
            clipped = layout.clip(cell, core.enlarged(margin, margin) & box)
            if not isinstance(clipped, db.Cell):
                clipped = layout.cell(clipped)
            window = db.Layout()
            window.dbu = layout.dbu
            window.create_cell(top).copy_tree(clipped)
            name = f"window_{row}_{column}"
            path = out / f"{name}.gds"
            window.write(str(path))

            # Only the clipped top goes: its child cells are the layout's own
            layout.delete_cell(clipped.cell_index())
            windows.append((name, core, path))
    return windows


def run_deck(deck, top, name, path, out):
    """Runs one deck on one GDS; the report and log go to out."""
    deck_path, defines = DECKS[deck]
    report = out / f"{name}.{deck}.lyrdb"
    log = out / f"{name}.{deck}.log"
    command = ["klayout", "-b", "-r", os.path.expandvars(deck_path),
               "-rd", f"input={path}", "-rd", f"report={report}", "-rd", f"log={log}.deck",
               "-rd", f"topcell={top}", "-rd", f"top_cell={top}"]
    for define in defines:
        command += ["-rd", define]
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    return name, deck, status, report


def marker_boxes(report):
    """(rule, box) of each marker of a report, in um."""
    database = rdb.ReportDatabase("")
    database.load(str(report))
    found = []
    for item in database.each_item():
        rule = database.category_by_id(item.category_id()).name()
        boxes = []
        for value in item.each_value():
            if value.is_box():
                boxes.append(value.box())
            elif value.is_polygon():
                boxes.append(value.polygon().bbox())
            elif value.is_edge_pair():
                boxes.append(value.edge_pair().bbox())
            elif value.is_edge():
                boxes.append(value.edge().bbox())
        if not boxes:
            raise RuntimeError(f"{report}: marker of {rule} without a shape")
        found.append((rule, boxes[0]))
    return found


# ------------------------------------------------------------------------------
# The kit's cells alone
# ------------------------------------------------------------------------------

def kit_cells(gds, top, kit_files, out):
    """Writes each kit cell that the top places to a GDS of its own.

    Returns {cell name: (path, [placements as DCplxTrans])}.
    """
    layout = db.Layout()
    layout.read(gds)
    placements = {}
    for instance in layout.cell(top).each_inst():
        name = layout.cell(instance.cell_index).name
        transforms = [instance.dcplx_trans]
        if instance.is_regular_array():
            transforms = [db.DCplxTrans(instance.da * a + instance.db * b) * instance.dcplx_trans
                          for a in range(instance.na) for b in range(instance.nb)]
        placements.setdefault(name, []).extend(transforms)

    cells = {}
    for kit_file in kit_files:
        kit = db.Layout()
        kit.read(os.path.expandvars(kit_file))
        for name in placements:
            if name in cells or kit.cell(name) is None:
                continue
            alone = db.Layout()
            alone.dbu = kit.dbu
            alone.create_cell(name).copy_tree(kit.cell(name))
            path = out / f"kit_{name}.gds"
            alone.write(str(path))
            cells[name] = (path, placements[name])
    return cells


def key(rule, box):
    """A marker as rule and box on the database grid (1 nm)."""
    return (rule, round(box.left * 1000), round(box.bottom * 1000),
            round(box.right * 1000), round(box.top * 1000))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ttm_chip")
    parser.add_argument("--kit-gds", action="append", default=[],
                        help="a GDS of the kit's macros or pads, whose cells are judged alone too")
    parser.add_argument("--decks", nargs="+", default=list(DECKS), choices=list(DECKS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--margin", type=float, default=60.0, help="um")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()

    needed = [args.gds] + [os.path.expandvars(path) for path, _ in DECKS.values()]
    needed += [os.path.expandvars(path) for path in args.kit_gds]
    for path in needed:
        if not Path(path).is_file():
            print(f"drc_windows: {path} not found")
            return 1
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.lyrdb"):
        old.unlink()
    windows = cut(args.gds, args.top, out, args.columns, args.rows, args.margin)
    cells = kit_cells(args.gds, args.top, args.kit_gds, out)

    # Kit cells first, since each is small and the windows are many
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_deck, deck, name, f"kit_{name}", path, out)
                for name, (path, _) in cells.items() for deck in args.decks]
        jobs += [pool.submit(run_deck, deck, args.top, name, path, out)
                 for name, _, path in windows for deck in args.decks]
        for job in concurrent.futures.as_completed(jobs):
            name, deck, status, report = job.result()
            results[(name, deck)] = (status, report)

    failed = [f"{name}.{deck}" for (name, deck), (status, report) in sorted(results.items())
              if status != 0 or not report.is_file()]
    if failed:
        print(f"{len(failed)} deck runs did not end with a report: {' '.join(failed)}")
        print("FAIL: a deck run did not end with its report")
        return 1

    # Each kit cell's own markers, at every placement of the cell
    own = set()
    own_count = {}
    for name, (_, transforms) in cells.items():
        for deck in args.decks:
            markers = marker_boxes(results[(f"kit_{name}", deck)][1])
            own_count[name] = own_count.get(name, 0) + len(markers)
            for rule, box in markers:
                for transform in transforms:
                    own.add(key(rule, box.transformed(transform)))

    layout = db.Layout()
    layout.read(args.gds)
    pad_boxes = [instance.dbbox() for instance in layout.cell(args.top).each_inst()
                 if layout.cell(instance.cell_index).name == BOND_PAD]

    pad_boxes = [pad.enlarged(PAD_REACH, PAD_REACH) for pad in pad_boxes]

    counted, kit_own, at_pads, ring = {}, {}, {}, 0
    dropped = 0
    for name, core, _ in windows:
        for deck in args.decks:
            for rule, box in marker_boxes(results[(name, deck)][1]):
                if not core.contains(box.center()):
                    dropped += 1
                elif key(rule, box) in own:
                    kit_own[rule] = kit_own.get(rule, 0) + 1
                elif rule.startswith(PAD_RULES) and any(pad.contains(box.center()) for pad in pad_boxes):
                    at_pads[rule] = at_pads.get(rule, 0) + 1
                elif rule in WHOLE_RING_RULES:
                    ring += 1
                else:
                    counted.setdefault(f"{deck}/{rule}", []).append(box)

    print(f"{len(windows)} windows of {args.gds}, margin {args.margin:g} um, decks {' '.join(args.decks)}")
    for name in sorted(cells):
        print(f"  kit cell {name:40s} {len(cells[name][1]):4d} placed, {own_count[name]:5d} markers alone")
    for rule in sorted(kit_own):
        print(f"  kit's own   {rule:24s} {kit_own[rule]:6d}   also in the cell alone, not counted")
    for rule in sorted(at_pads):
        print(f"  bond pads   {rule:24s} {at_pads[rule]:6d}   where a bond pad meets its I/O cell, not counted")
    if ring:
        print(f"  seal ring   {' '.join(WHOLE_RING_RULES):24s} {ring:6d}   on a ring that the window cuts, not counted")
    for rule in sorted(counted):
        boxes = counted[rule]
        print(f"  {rule:36s} {len(boxes):6d}   first at {boxes[0]}")
    total = sum(len(boxes) for boxes in counted.values())
    print(f"{total} markers counted in window cores, {dropped} in margins dropped")
    if total:
        print(f"FAIL: {total} markers")
        return 1
    print("PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
