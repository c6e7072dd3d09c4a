#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py : placed ttm_chip against its floorplan
# ==============================================================================
"""check_floorplan.py [--self-test] [--config MK] [--max-utilisation U] DEF

Checks a placed DEF of ttm_chip and the flow settings: die, core box and
notch sizes, utilisation of the L-shaped core, the empty notch, the pads on
their edges in order and evenly spread, the SRAM rows and orientations, and
the routing layers. Exits 1 on any miss, and 2 when the check cannot run.
--self-test rotates one macro in a copy of the DEF, and moves another against
its west neighbour in a second copy, and passes only if the check fails on
each for that reason.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))

# Sizes of the plan in um: die, core box and the notch at the core's
# south-east corner
DIE_UM = (2720.0, 2960.0)
CORE_BOX_UM = (2000.0, 2240.0)
NOTCH_UM = (720.0, 750.0)

# Cells and macros over the L-shaped core, as placed
UTILISATION_TARGET = 0.52
UTILISATION_LIMIT = 0.55

# Pad sites: 80 um pads between the 140 um bond pad and seal ring offset and
# the 180 um corner cells
PAD_WIDTH_UM = 80.0
PAD_ROW_START_UM = 140.0 + 180.0

# Pads from the plan: west and east edges south to north, north and south
# edges west to east
EDGES = {
    "west": "iovss stat[0] stat[1] stat[2] stat[3] vss stat[4] stat[5] stat[6] stat[7] "
            "vdd test_mode scan_en trst_n tck tdo tms tdi iovdd "
            "spi_sclk spi_cs_n spi_mosi spi_miso",
    "north": "iovdd iovss vdd vss rst_n pps_in iovdd clk_core iovss pps_out irq "
             "vdd vss iovdd iovss",
    "south": "vdd vss iovdd iovss vdd vss " + " ".join(f"adc_i[{i}]" for i in range(11, -1, -1))
             + " clk_adc",
    "east": " ".join(f"adc_q[{i}]" for i in range(12)) + " adc_ovr_i adc_ovr_q "
            "mod_chip mod_epoch mod_tx_en vdd vss iovdd iovss",
}
SUPPLIES = ("vdd", "vss", "iovdd", "iovss")

# SRAM rows: orientation in DEF terms (N is R0, FS is MX)
MACRO_ROWS = {
    "N": ("work_bank0", "work_bank1", "twiddle_bank0",
          "frame0_bank0", "frame0_bank1", "frame1_bank0", "frame1_bank1"),
    "FS": ("work_bank2", "work_bank3", "twiddle_bank1", "code_bank0", "code_bank1"),
}
ROW_B = ("work_bank2", "work_bank3", "twiddle_bank1")
ROW_C = ("frame0_bank0", "frame0_bank1", "frame1_bank0", "frame1_bank1")
ROWS = (("work_bank0", "work_bank1", "twiddle_bank0"), ROW_B, ROW_C, ("code_bank0", "code_bank1"))

# Neighbours in a row: abutted, the kit's SRAMs break M3.a, M3.b and M1.b
MACRO_SPACE_UM = 1.92
CORRIDOR_UM = 100.0
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4")
MANUFACTURING_GRID_UM = 0.005


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    for name in ("DIE_AREA", "CORE_AREA", "CORE_NOTCH", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if name not in settings:
            raise CannotRun(f"{path} sets no {name}")
    return settings


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "size": (0.0, 0.0)}
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_def(path):
    design = {"units": None, "die": None, "rows": [], "components": [], "blockages": [],
              "vias": {}, "special": []}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append(words)
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "VIAS", "SPECIALNETS"):
                    section = words[0]
                    statement = ""
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_statement(design, section, statement.strip())
            statement = ""
    if design["units"] is None or design["die"] is None:
        raise CannotRun(f"{path} has no UNITS or DIEAREA")
    return design


def parse_statement(design, section, text):
    if section == "COMPONENTS":
        match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         text)
        unplaced = re.match(r"-\s+(\S+)\s+(\S+)", text)
        if match:
            design["components"].append({
                "name": match.group(1), "master": match.group(2), "x": int(match.group(4)),
                "y": int(match.group(5)), "orient": match.group(6)})
        elif unplaced:
            design["components"].append({"name": unplaced.group(1), "master": unplaced.group(2),
                                         "x": None, "y": None, "orient": None})
    elif section == "BLOCKAGES":
        kind = "PLACEMENT" if "PLACEMENT" in text.split()[:3] else None
        layer = re.search(r"LAYER\s+(\S+)", text)
        soft = "+ SOFT" in text
        for rect in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
            design["blockages"].append({
                "kind": kind or "LAYER", "layer": layer.group(1) if layer and not kind else None,
                "soft": soft, "box": [int(n) for n in rect]})
    elif section == "VIAS":
        name = text.split()[1]
        layers = re.findall(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
        if layers:
            design["vias"][name] = layers[0][0]
        else:
            design["vias"][name] = re.findall(r"\+\s+RECT\s+(\S+)", text)[0] if "+ RECT" in text else None
    elif section == "SPECIALNETS":
        for piece in re.split(r"\+\s+ROUTED|\bNEW\b", text)[1:]:
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            points = [(int(a), int(b)) for a, b in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", piece)]
            width = int(words[1]) if len(words) > 1 and words[1].isdigit() else 0
            tail = re.sub(r"\([^)]*\)", " ", piece).split()
            via = next((w for w in tail if w in design["vias"] or w.lower().startswith("via")), None)
            design["special"].append({"layer": layer, "width": width, "points": points, "via": via})


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def covers(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def port_of(wrapper):
    name = wrapper[len("pad_"):]
    for supply in SUPPLIES:
        if re.fullmatch(supply + r"_[wnse]\d", name):
            return supply, name[-2]
    match = re.fullmatch(r"(.*)_(\d+)", name)
    if match and match.group(1) in ("stat", "adc_i", "adc_q"):
        return f"{match.group(1)}[{match.group(2)}]", None
    return name, None


def check(def_path, config_path, lef_paths, max_utilisation):
    misses = []
    notes = []
    settings = read_config(config_path)
    masters = read_lef_masters(lef_paths)
    design = read_def(def_path)
    dbu = design["units"]

    def box_of(component):
        size = masters[component["master"]]["size"]
        width, height = size if component["orient"] in ("N", "S", "FN", "FS") else size[::-1]
        return [component["x"], component["y"],
                component["x"] + round(width * dbu), component["y"] + round(height * dbu)]

    core = [round(float(v) * dbu) for v in settings["CORE_AREA"].split()]
    notch_local = [round(float(v) * dbu) for v in settings["CORE_NOTCH"].split()]
    notch = [core[0] + notch_local[0], core[1] + notch_local[1],
             core[0] + notch_local[2], core[1] + notch_local[3]]

    # Sizes against the plan
    die = design["die"]
    die_size = ((die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu)
    core_size = ((core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu)
    notch_size = ((notch[2] - notch[0]) / dbu, (notch[3] - notch[1]) / dbu)
    for name, size, plan in (("die", die_size, DIE_UM), ("core box", core_size, CORE_BOX_UM),
                             ("notch", notch_size, NOTCH_UM)):
        if size != plan:
            misses.append(f"size: {name} is {size[0]:.2f} x {size[1]:.2f} um, "
                          f"not {plan[0]:.0f} x {plan[1]:.0f}")
    if notch[2] != core[2] or notch[1] != core[1]:
        misses.append("size: the notch is not at the core's south-east corner")

    for component in design["components"]:
        if component["master"] not in masters:
            raise CannotRun(f"no LEF gives the master {component['master']}")
        if component["x"] is None:
            misses.append(f"placement: {component['name']} is not placed")

    # Utilisation of the L-shaped core
    core_area = (core[2] - core[0]) * (core[3] - core[1]) - \
        (notch[2] - notch[0]) * (notch[3] - notch[1])
    cell_area = macro_area = 0
    for component in design["components"]:
        kind = masters[component["master"]]["class"]
        width, height = masters[component["master"]]["size"]
        if kind.startswith("CORE"):
            cell_area += width * height * dbu * dbu
        elif kind.startswith("BLOCK"):
            macro_area += width * height * dbu * dbu
    utilisation = (cell_area + macro_area) / core_area
    notes.append(f"utilisation {100 * utilisation:.1f}% of the L-shaped core, planned "
                 f"{100 * UTILISATION_TARGET:.0f}% ({cell_area / dbu ** 2:.0f} um2 of cells, "
                 f"{macro_area / dbu ** 2:.0f} um2 of macros, {core_area / dbu ** 2:.0f} um2 of core)")
    if utilisation > max_utilisation:
        misses.append(f"utilisation: {100 * utilisation:.1f}% is over {100 * max_utilisation:.0f}%")

    # Notch
    placed = [c for c in design["components"] if c["x"] is not None]
    for component in placed:
        if overlaps(box_of(component), notch):
            misses.append(f"notch: {component['name']} lies in it")
    for row in design["rows"]:
        site = masters.get(row[2])
        x, y = int(row[3]), int(row[4])
        count_x, count_y = int(row[7]), int(row[9])
        step_x = int(row[11])
        site_height = round((site["size"][1] if site else 3.78) * dbu)
        row_box = [x, y, x + count_x * step_x, y + count_y * site_height]
        if overlaps(row_box, notch):
            misses.append(f"notch: row {row[1]} enters it")
    if not any(b["kind"] == "PLACEMENT" and not b["soft"] and covers(b["box"], notch)
               for b in design["blockages"]):
        misses.append("notch: no hard placement blockage covers it")
    for layer in BLOCKED_LAYERS:
        if not any(b["kind"] == "LAYER" and b["layer"] == layer and covers(b["box"], notch)
                   for b in design["blockages"]):
            misses.append(f"notch: no routing blockage on {layer} covers it")
    for shape in design["special"]:
        low_layer = design["vias"].get(shape["via"], shape["layer"]) if shape["via"] else shape["layer"]
        points = shape["points"]
        if not points:
            continue
        half = shape["width"] // 2
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        box = [min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half]
        if shape["via"]:
            box = [points[-1][0], points[-1][1], points[-1][0] + 1, points[-1][1] + 1]
        if low_layer in BLOCKED_LAYERS and overlaps(box, notch):
            misses.append(f"notch: supply {'via' if shape['via'] else 'wire'} on {low_layer} at "
                          f"({box[0] / dbu:.1f}, {box[1] / dbu:.1f})")
            break

    # Pads
    pads = [c for c in placed if c["master"].startswith("sg13g2_IOPad")]
    if len(pads) != 78:
        misses.append(f"pads: {len(pads)} pad cells, not 78")
    corners = [c for c in placed if c["master"] == "sg13g2_Corner"]
    if len(corners) != 4:
        misses.append(f"pads: {len(corners)} corner cells, not 4")
    bond_pads = [c for c in placed if masters[c["master"]]["class"].startswith("COVER")]
    if len(bond_pads) != 78:
        misses.append(f"pads: {len(bond_pads)} bond pads, not 78")
    sides = {edge: [] for edge in EDGES}
    for pad in pads:
        box = box_of(pad)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if box[2] <= core[0]:
            edge, along = "west", centre[1]
        elif box[0] >= core[2]:
            edge, along = "east", centre[1]
        elif box[3] <= core[1]:
            edge, along = "south", centre[0]
        elif box[1] >= core[3]:
            edge, along = "north", centre[0]
        else:
            misses.append(f"pads: {pad['name']} lies over the core")
            continue
        wrapper = pad["name"].replace("\\/", "/").split("/")[0]
        port, supply_edge = port_of(wrapper)
        if supply_edge and supply_edge != edge[0]:
            misses.append(f"pads: {wrapper} stands on the {edge} edge")
        sides[edge].append((along, port, box))
    for edge, expected in EDGES.items():
        found = sorted(sides[edge])
        order = [port for _, port, _ in found]
        if order != expected.split():
            misses.append(f"pads: {edge} edge holds {' '.join(order)}")
        # Evenly spread over the sites, to the micron
        edge_length = die_size[1] if edge in ("west", "east") else die_size[0]
        row_length = edge_length - 2 * PAD_ROW_START_UM
        sites = int(row_length // PAD_WIDTH_UM)
        notes.append(f"{edge} edge: {len(found)} pads on {sites} sites")
        if found:
            pitch = row_length / len(found)
            origin = (die[0] if edge in ("north", "south") else die[1]) + PAD_ROW_START_UM * dbu
            for number, (along, port, _) in enumerate(found):
                wanted = origin + (number + 0.5) * pitch * dbu
                if abs(along - wanted) > dbu:
                    misses.append(f"pads: {port} lies {(along - wanted) / dbu:.1f} um off the even "
                                  f"spread of the {edge} edge")
                    break
        # A supply pad keeps a filler's width from its neighbours
        for (_, port_a, box_a), (_, port_b, box_b) in zip(found, found[1:]):
            if port_a in SUPPLIES or port_b in SUPPLIES:
                gap = box_b[0] - box_a[2] if edge in ("north", "south") else box_b[1] - box_a[3]
                if gap <= 0:
                    misses.append(f"pads: {port_a} abuts {port_b} on the {edge} edge")

    # Macros
    macros = [c for c in placed if masters[c["master"]]["class"].startswith("BLOCK")]
    if len(macros) != 12:
        misses.append(f"macros: {len(macros)}, not 12")
    for macro in macros:
        path = macro["name"].replace("\\/", "/").split("/")
        wrapper = path[1] if len(path) > 2 and path[0] == "u_core" else macro["name"]
        if macro["orient"] not in ("N", "FS"):
            misses.append(f"macros: {wrapper} is {macro['orient']}, neither R0 nor MX")
        else:
            expected = next((o for o, names in MACRO_ROWS.items() if wrapper in names), None)
            if expected is None:
                misses.append(f"macros: {wrapper} belongs to no row")
            elif macro["orient"] != expected:
                misses.append(f"macros: {wrapper} is {macro['orient']}, its row is {expected}")
        box = box_of(macro)
        if not covers(core, box):
            misses.append(f"macros: {wrapper} leaves the core")
        if overlaps(box, notch):
            misses.append(f"macros: {wrapper} enters the notch")
        grid = round(MANUFACTURING_GRID_UM * dbu)
        if macro["x"] % grid or macro["y"] % grid:
            misses.append(f"macros: {wrapper} is off the manufacturing grid")

    spans = {}
    for macro in macros:
        path = macro["name"].replace("\\/", "/").split("/")
        if len(path) > 2:
            spans[path[1]] = box_of(macro)

    # Space between neighbours in a row
    for row in ROWS:
        if not all(name in spans for name in row):
            continue
        ordered = sorted(row, key=lambda name: spans[name][0])
        for west, east in zip(ordered, ordered[1:]):
            space = (spans[east][0] - spans[west][2]) / dbu
            if space < MACRO_SPACE_UM - 0.5 / dbu:
                misses.append(f"macros: {west} and {east} are {space:.3f} um apart, "
                              f"under {MACRO_SPACE_UM} um")

    # Rows B and C share a corridor at one end at least
    if all(name in spans for name in ROW_B + ROW_C):
        free = []
        for row in (ROW_B, ROW_C):
            west = min(spans[name][0] for name in row) - core[0]
            east = core[2] - max(spans[name][2] for name in row)
            free.append((west, east))
        west = min(f[0] for f in free) / dbu
        east = min(f[1] for f in free) / dbu
        notes.append(f"corridors through rows B and C: {west:.1f} um west, {east:.1f} um east")
        if max(west, east) < CORRIDOR_UM:
            misses.append(f"macros: rows B and C share no corridor of {CORRIDOR_UM:.0f} um")

    # Routing layers
    if settings["MAX_ROUTING_LAYER"] != "Metal5":
        misses.append(f"layers: MAX_ROUTING_LAYER is {settings['MAX_ROUTING_LAYER']}, not Metal5")
    if settings["MIN_ROUTING_LAYER"] != "Metal2":
        misses.append(f"layers: MIN_ROUTING_LAYER is {settings['MIN_ROUTING_LAYER']}, not Metal2")

    return misses, notes


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def planted_copy(def_path, folder, name, change):
    """Writes a copy of the DEF with change() applied to the first line it alters."""
    bad = os.path.join(folder, name)
    changed = False
    with open(def_path) as source, open(bad, "w") as target:
        for line in source:
            if not changed:
                altered = change(line)
                changed = altered != line
                line = altered
            target.write(line)
    if not changed:
        raise CannotRun(f"self-test could not plant {name}")
    return bad


def self_test(def_path, argv):
    """Copies of the DEF with one SRAM rotated, and one SRAM against its neighbour, must fail."""
    units = read_def_units(def_path)

    def rotate(line):
        if "RM_IHPSG13_" in line and re.search(r"\)\s+(N|FS)\b", line):
            return re.sub(r"\)\s+(N|FS)\b", ") E", line)
        return line

    def abut(line):
        match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if "twiddle_bank0" in line and "RM_IHPSG13_" in line and match:
            x = int(match.group(1)) - round(MACRO_SPACE_UM * units)
            return line[:match.start()] + f"( {x} {match.group(2)} )" + line[match.end():]
        return line

    plants = (("rotated_macro.def", rotate, "neither R0 nor MX", "a rotated macro"),
              ("abutted_macro.def", abut, "work_bank1 and twiddle_bank0 are", "abutted macros"))
    failed = False
    with tempfile.TemporaryDirectory() as folder:
        for name, change, expected, label in plants:
            bad = planted_copy(def_path, folder, name, change)
            result = subprocess.run([sys.executable, os.path.abspath(__file__)] + argv + [bad],
                                    capture_output=True, text=True)
            if result.returncode != 1 or expected not in result.stdout:
                print(result.stdout + result.stderr)
                print(f"SELF-TEST FAIL: {label} not caught")
                failed = True
            else:
                print(f"SELF-TEST PASS: {label} caught")
    return 1 if failed else 0


def read_def_units(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return int(words[3])
    raise CannotRun(f"{path} has no UNITS")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(FLOW_DIR, "config.mk"))
    parser.add_argument("--lef", action="append")
    parser.add_argument("--max-utilisation", type=float, default=UTILISATION_LIMIT)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
        srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        lefs = [os.path.join(platform, name) for name in
                ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs += [os.path.join(srams, f"RM_IHPSG13_{m}_c2_bm_bist.lef")
                 for m in ("1P_512x32", "1P_256x32", "2P_256x32")]

    try:
        for path in [args.def_file, args.config] + lefs:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        if args.self_test:
            passed_on = ["--config", args.config, "--max-utilisation", str(args.max_utilisation)]
            for lef in lefs:
                passed_on += ["--lef", lef]
            return self_test(args.def_file, passed_on)
        misses, notes = check(args.def_file, args.config, lefs, args.max_utilisation)
    except CannotRun as problem:
        print(f"CHECK ERROR: {problem}")
        return 2

    for note in notes:
        print("note: " + note)
    for miss in misses:
        print("MISS " + miss)
    print(f"{'CHECK FAIL' if misses else 'CHECK PASS'}: {len(misses)} misses in {args.def_file}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
