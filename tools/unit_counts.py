#!/usr/bin/env python3
# ==============================================================================
# unit_counts.py : cells of each unit by gatesyn counts
# ==============================================================================
"""unit_counts.py NETLIST REPORT LIB..

Splits the flat netlist of ttm_chip by instance path into units (each
instance under u_core, the pads, the TDO register, the rest of the top) and
counts each unit's cells with gatesyn counts. Logic cells are all but
buffers, tie cells, macros and pads, which are counted aside.
"""

import os
import re
import subprocess
import sys
import tempfile

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\($")
COUNT = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def unit_of(name):
    parts = name.lstrip("\\").split("/")
    if parts[0] == "u_core":
        return "u_core/" + parts[1] if len(parts) > 2 else "u_core (glue)"
    if parts[0].startswith("pad_"):
        return "pads"
    return parts[0] if len(parts) > 1 else "ttm_chip (glue)"


def kind_of(cell):
    if cell.startswith("RM_IHPSG13"):
        return "macros"
    if cell.startswith("sg13g2_IOPad"):
        return "pads"
    if re.match(r"sg13g2_(buf|dlygate)", cell):
        return "buffers"
    if cell in ("sg13g2_tielo", "sg13g2_tiehi"):
        return "ties"
    return "logic"


def is_register(cell):
    return re.match(r"sg13g2_s?df|sg13g2_dl[lh]", cell) is not None


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    netlist, report, libs = argv[1], argv[2], argv[3:]

    units = {}
    with open(netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "wire"):
                continue
            units.setdefault(unit_of(match.group(2)), []).append(match.group(1))

    rows = []
    with tempfile.TemporaryDirectory() as folder:
        for index, (unit, cells) in enumerate(sorted(units.items())):
            module = f"unit_{index}"
            path = os.path.join(folder, module + ".v")
            with open(path, "w") as handle:
                handle.write(f"module {module} ();\n")
                for number, cell in enumerate(cells):
                    handle.write(f"  {cell} c{number} ();\n")
                handle.write("endmodule\n")
            command = ["gatesyn", "counts", "--top", module, path]
            for lib in libs:
                command[2:2] = ["--lib", lib]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0:
                sys.exit(f"unit_counts.py: gatesyn counts failed on {unit}:\n{result.stderr}")

            figures = {"logic": 0, "registers": 0, "buffers": 0, "ties": 0,
                       "macros": 0, "pads": 0, "logic_area": 0.0}
            seen = 0
            for line in result.stdout.splitlines():
                match = COUNT.match(line)
                if not match or match.group(3) == "cells":
                    continue
                count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
                kind = kind_of(cell)
                figures[kind] += count
                seen += count
                if kind == "logic":
                    figures["logic_area"] += area
                    if is_register(cell):
                        figures["registers"] += count
            if seen != len(cells):
                sys.exit(f"unit_counts.py: {unit} has {len(cells)} cells, counts gave {seen}")
            rows.append((unit, figures))

    columns = ("logic", "registers", "buffers", "ties", "macros", "pads")
    total = {column: sum(row[1][column] for row in rows) for column in columns}
    total_area = sum(row[1]["logic_area"] for row in rows)
    width = max(len(row[0]) for row in rows + [("Total", None)])
    lines = ["Cells of ttm_chip by unit, from gatesyn counts on " + netlist, ""]
    header = f"{'Unit':<{width}}" + "".join(f"{c:>11}" for c in columns) + f"{'logic um2':>13}"
    lines += [header, "-" * len(header)]
    for unit, figures in rows:
        lines.append(f"{unit:<{width}}" + "".join(f"{figures[c]:>11}" for c in columns)
                     + f"{figures['logic_area']:>13.0f}")
    lines += ["-" * len(header),
              f"{'Total':<{width}}" + "".join(f"{total[c]:>11}" for c in columns)
              + f"{total_area:>13.0f}"]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[-1:]))


if __name__ == "__main__":
    main(sys.argv)
