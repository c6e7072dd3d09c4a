#!/usr/bin/env python3
# ==============================================================================
# drc_windows.py : a DRC deck of the kit on overlapping windows
# ==============================================================================
"""Runs a KLayout DRC deck on overlapping windows of a GDS and merges the markers.

Each window is the layout clipped to a core box and a margin around it. A
marker counts only in the window whose core holds its centre, so the markers
that clipping makes along a window's outer edge, a margin away from its core,
are dropped. The margin must exceed the reach of every rule of the deck.
"""

import argparse
import concurrent.futures
import os
import subprocess
import sys
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

DEFAULT_DECK = "$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"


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


def run_deck(deck, top, name, path, out, defines):
    report = out / f"{name}.lyrdb"
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={path}", "-rd", f"report={report}",
               "-rd", f"topcell={top}", "-rd", f"top_cell={top}", "-rd", "log=/dev/null"]
    for define in defines:
        command += ["-rd", define]
    with open(out / f"{name}.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    return name, status, report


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="ttm_chip")
    parser.add_argument("--deck", default=os.path.expandvars(DEFAULT_DECK))
    parser.add_argument("--out", required=True)
    parser.add_argument("--columns", type=int, default=4)
    parser.add_argument("--rows", type=int, default=4)
    parser.add_argument("--margin", type=float, default=60.0, help="um")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--define", action="append", default=[], help="NAME=VALUE for the deck")
    args = parser.parse_args()

    for path in (args.gds, args.deck):
        if not Path(path).is_file():
            print(f"drc_windows: {path} not found")
            return 1
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    windows = cut(args.gds, args.top, out, args.columns, args.rows, args.margin)

    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = [pool.submit(run_deck, args.deck, args.top, name, path, out, args.define)
                for name, _, path in windows]
        for job in concurrent.futures.as_completed(jobs):
            name, status, report = job.result()
            results[name] = (status, report)

    failed = []
    counted = {}
    dropped = 0
    for name, core, _ in windows:
        status, report = results[name]
        if status != 0 or not report.is_file():
            failed.append(name)
            continue
        for rule, box in marker_boxes(report):
            if core.contains(box.center()):
                counted.setdefault(rule, []).append(box)
            else:
                dropped += 1

    print(f"{len(windows)} windows of {args.gds}, margin {args.margin:g} um, deck {Path(args.deck).name}")
    for rule in sorted(counted):
        boxes = counted[rule]
        print(f"  {rule:20s} {len(boxes):6d}   first at {boxes[0]}")
    total = sum(len(boxes) for boxes in counted.values())
    print(f"{total} markers in window cores, {dropped} in margins dropped, "
          f"{len(failed)} windows failed {' '.join(failed)}")
    if failed:
        print("FAIL: a window did not run to its report")
        return 1
    if total:
        print(f"FAIL: {total} markers")
        return 1
    print("PASS: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
