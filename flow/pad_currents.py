#!/usr/bin/env python3
# ==============================================================================
# pad_currents.py : current of each core supply pad
# ==============================================================================
"""Current of each core supply pad from the sign-off's IR analysis."""

import argparse
import csv
import pathlib
import re
import sys
import tempfile

NETS = ("VDD", "VSS")
SUM_TOLERANCE = 0.01


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

def place(box, origin, orient):
    """A pin's box in die units, by the DEF's orientation of the pin."""
    x0, y0, x1, y1 = box
    corners = [(x0, y0), (x1, y1)]
    turns = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orient not in turns:
        raise CheckError(f"pin orientation {orient} not understood")
    points = [turns[orient](x, y) for x, y in corners]
    xs = [origin[0] + x for x, _ in points]
    ys = [origin[1] + y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def read_def(path):
    """Supply pins of each net on their layer, and the supply pads."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    pins_section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not pins_section or not components:
        raise CheckError(f"{path}: units, pins or components not found")
    dbu = int(units.group(1))

    pins = {net: [] for net in NETS}
    for statement in pins_section.group(1).split(";"):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net or net.group(1) not in NETS:
            continue
        # one port a bond pad, each with its shape and place
        ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not ports or len(ports) != statement.count("+ LAYER"):
            raise CheckError(f"supply pin not understood: {' '.join(statement.split())[:120]}")
        for layer, *numbers, orient in ports:
            numbers = [int(value) for value in numbers]
            box = place(numbers[:4], numbers[4:], orient)
            pins[net.group(1)].append((layer, tuple(value / dbu for value in box)))

    pads = []
    for match in re.finditer(r"- (\S+) (sg13g2_IOPad(?:Vdd|Vss)) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                             components.group(1)):
        pads.append((match.group(1).replace("\\", ""), match.group(2),
                     int(match.group(3)) / dbu, int(match.group(4)) / dbu))
    if not pads:
        raise CheckError(f"{path}: no supply pads")
    return pins, pads


def pad_of(box, pads):
    """The supply pad nearest a bond pad, and the die edge it sits on."""
    centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    name, master, x, y = min(pads, key=lambda pad: (pad[2] - centre[0]) ** 2 + (pad[3] - centre[1]) ** 2)
    return name, master


# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

def read_total(log):
    text = pathlib.Path(log).read_text() if pathlib.Path(log).is_file() else ""
    power = re.search(r"Total power\s*:\s*(\S+) W", text)
    volts = re.search(r"Supply voltage\s*:\s*(\S+) V", text)
    if not power or not volts:
        raise CheckError(f"{log}: total power or supply voltage not found")
    return float(power.group(1)), float(volts.group(1))


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def pad_currents(currents, boxes):
    """Current that enters the grid from each box: the segments that leave it."""
    totals = [0.0] * len(boxes)
    crossings = [0] * len(boxes)
    path = pathlib.Path(currents)
    if not path.is_file():
        raise CheckError(f"{currents} is missing")
    with open(path) as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header or len(header) != 7 or header[-1] != "Current":
            raise CheckError(f"{currents}: header not understood")
        for row in rows:
            if len(row) != 7:
                raise CheckError(f"{currents}: row not understood: {row}")
            start = (float(row[1]), float(row[2]))
            end = (float(row[4]), float(row[5]))
            # the bond pad takes the source on its top layer and joins every
            # metal below it, so current leaves it on each layer
            for index, (_, box) in enumerate(boxes):
                if inside(start, box) != inside(end, box):
                    totals[index] += abs(float(row[6]))
                    crossings[index] += 1
    return totals, crossings


def measure(def_file, ir_dir):
    pins, pads = read_def(def_file)
    results = []
    for net in NETS:
        if not pins[net]:
            raise CheckError(f"{def_file}: no supply pin of {net}")
        power, volts = read_total(pathlib.Path(ir_dir) / f"{net}.log")

        # a ground net reports its own level, 0 V
        if net == "VDD":
            supply = volts
        totals, crossings = pad_currents(pathlib.Path(ir_dir) / f"{net}.current.csv", pins[net])
        for (layer, box), amps, count in zip(pins[net], totals, crossings):
            if count == 0:
                raise CheckError(f"{net}: no segment leaves the bond pad at {box}")
            name, master = pad_of(box, pads)
            results.append((net, name, master, box, amps))
        expected = power / supply
        measured = sum(totals)
        if abs(measured - expected) > SUM_TOLERANCE * expected:
            raise CheckError(f"{net}: pads carry {1e3 * measured:.2f} mA, the load is "
                             f"{1e3 * expected:.2f} mA")
    return results


def report(results, out):
    lines = ["net  pad                          x (um)   y (um)   current (mA)  share"]
    for net in NETS:
        rows = [row for row in results if row[0] == net]
        total = sum(row[4] for row in rows)
        for _, name, _, box, amps in sorted(rows, key=lambda row: -row[4]):
            lines.append(f"{net:4s} {name:28s} {(box[0] + box[2]) / 2:8.1f} {(box[1] + box[3]) / 2:8.1f}"
                         f" {1e3 * amps:13.2f}  {100 * amps / total:4.1f}%")
        lines.append(f"{net:4s} {'total':28s} {'':8s} {'':8s} {1e3 * total:13.2f}")
    text = "\n".join(lines) + "\n"
    if out:
        pathlib.Path(out).write_text(text)
    print(text, end="")


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# Two pads feed one load of 3 mA. A missing segment, a pad that feeds nothing
# and a log without its totals must each fail.
def self_test():
    pins = "".join(f"- {net}.{index} + NET {net} + SPECIAL + USE {use}\n"
                   f"  + LAYER TopMetal2 ( -5000 -5000 ) ( 5000 5000 ) + FIXED ( {x} 0 ) N ;\n"
                   for net, use in (("VDD", "POWER"), ("VSS", "GROUND"))
                   for index, x in enumerate((0, 100000)))
    design = ("VERSION 5.8 ;\nUNITS DISTANCE MICRONS 1000 ;\n"
              "COMPONENTS 2 ;\n"
              "- pad_a sg13g2_IOPadVdd + FIXED ( 0 0 ) N ;\n"
              "- pad_b sg13g2_IOPadVss + FIXED ( 100000 0 ) N ;\n"
              "END COMPONENTS\n"
              f"PINS 4 ;\n{pins}END PINS\nEND DESIGN\n")
    log = "Total power      : 3.60e-03 W\nSupply voltage   : 1.20e+00 V\n"
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
    segments = ["TopMetal2,0,0,TopMetal2,10,0,1.0e-03\n",
                "TopMetal2,100,0,TopMetal2,90,0,2.0e-03\n",
                "TopMetal2,10,0,TopMetal2,90,0,1.0e-03\n"]
    cases = {
        "good": (segments, log, True),
        "segment missing": (segments[1:], log, False),
        "pad feeds nothing": ([segments[0], segments[2]], log, False),
        "log without totals": (segments, "", False),
    }
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        (folder / "chip.def").write_text(design)
        for name, (rows, text, passes) in cases.items():
            for net in NETS:
                (folder / f"{net}.log").write_text(text)
                (folder / f"{net}.current.csv").write_text(header + "".join(rows))
            try:
                measure(folder / "chip.def", folder)
                verdict = True
            except CheckError:
                verdict = False
            if verdict != passes:
                wrong += 1
                print(f"self-test: case '{name}' judged {'good' if verdict else 'bad'}")
    if wrong:
        raise CheckError(f"self-test: {wrong} cases judged wrongly")
    print(f"self-test: {len(cases)} cases judged as intended")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("ir_dir", nargs="?", help="ir folder of a sign-off run")
    parser.add_argument("--out")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            self_test()
        if args.def_file or args.ir_dir:
            if not (args.def_file and args.ir_dir):
                raise CheckError("a DEF and an ir folder are both needed")
            report(measure(args.def_file, args.ir_dir), args.out)
        elif not args.self_test:
            raise CheckError("nothing to do")
    except CheckError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
