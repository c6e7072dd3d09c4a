#!/usr/bin/env python3
# ==============================================================================
# ir_table.py : activity, strap faults and the IR drop table
# ==============================================================================
"""Activity, strap faults and the IR drop table of the test modes."""

import argparse
import contextlib
import io
import json
import pathlib
import re
import sys
import tempfile

WINDOW_TOLERANCE = 0.01
BENCHES = {"shift": "scan_tb, random shift", "mbist": "mbist_tb, March C-"}
TIMESCALES = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


class CheckError(Exception):
    pass


# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# The timer names a flat netlist's cells with their dividers and brackets
# escaped, while the dump writes them bare. Left bare, every cell with a
# bracket in its name (about a quarter of the pins) goes unmatched.
def sta_scope(name):
    return re.sub(r"([/\[\]])", r"\\\1", name)


# Copies a dump with scope names the timer can find and returns its window
# in ns. $dumpoff writes every signal as x, which the timer would count as a
# change, so the copy ends at the time stamp before it.
def convert_activity(source, target):
    source = pathlib.Path(source)
    if not source.is_file() or source.stat().st_size == 0:
        raise CheckError(f"activity dump {source} is missing or empty")
    scale = None
    start = None
    end = None
    scopes = 0
    pathlib.Path(target).parent.mkdir(parents=True, exist_ok=True)
    with open(source, errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("$scope module "):
                fields = line.split()
                if len(fields) != 4 or fields[3] != "$end":
                    raise CheckError(f"scope line not understood: {line.strip()}")
                line = f"$scope module {sta_scope(fields[2])} $end\n"
                scopes += 1
            elif line.startswith("$timescale"):
                match = re.match(r"\$timescale\s+(\d+)\s*(\w+)\s+\$end", line)
                if not match or match.group(2) not in TIMESCALES:
                    raise CheckError(f"timescale not understood: {line.strip()}")
                scale = int(match.group(1)) * TIMESCALES[match.group(2)]
            writer.write(line)
            if line.startswith("$enddefinitions"):
                break
        for line in reader:
            if line.startswith("$dumpoff"):
                break
            if line.startswith("#"):
                time = int(line[1:])
                start = time if start is None else start
                end = time
            writer.write(line)
    if scale is None or start is None or end is None or end <= start or scopes == 0:
        raise CheckError(f"activity dump {source} holds no window")
    return start * scale, end * scale, scopes


def activity(args):
    start, end, scopes = convert_activity(args.dump, args.out)
    window = end - start
    if abs(window - args.window_ns) > WINDOW_TOLERANCE * args.window_ns:
        raise CheckError(f"{args.dump}: window of {window:.1f} ns, expected {args.window_ns:.1f} ns")
    summary = pathlib.Path(args.out).with_suffix(".txt")
    summary.write_text(f"window_ns {window:.3f}\nstart_ns {start:.3f}\nend_ns {end:.3f}\n"
                       f"scopes {scopes}\n")
    print(f"activity: {window:.1f} ns from {start / 1e3:.3f} us, {scopes} scopes, {args.out}")


# ------------------------------------------------------------------------------
# Strap fault
# ------------------------------------------------------------------------------

STRIPE = re.compile(r"^\s*(NEW|\+ ROUTED) (\S+) \d+ \+ SHAPE STRIPE "
                    r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)\s*(;?)\s*$")


# Copies a DEF without the straps of one net and layer whose whole length lies
# within one of the boxes, and returns how many were left out. A strap that
# opens its own wiring statement hands the opening to the shape after it.
def cut_straps(source, target, net, layer, boxes):
    removed = 0
    current = None
    reopen = False
    with open(source) as reader, open(target, "w") as writer:
        section = False
        for line in reader:
            if line.startswith("SPECIALNETS"):
                section = True
            elif line.startswith("END SPECIALNETS"):
                section = False
            elif section and line.startswith("    - "):
                current = line.split()[1]
            if section and current == net:
                if reopen and line.lstrip().startswith("NEW "):
                    line = line.replace("NEW ", "+ ROUTED ", 1)
                reopen = False
                match = STRIPE.match(line)
                if match and match.group(2) == layer:
                    xa, ya, xb, yb = (int(match.group(index)) for index in range(3, 7))
                    if any(x0 <= min(xa, xb) and max(xa, xb) <= x1 and y0 <= min(ya, yb)
                           and max(ya, yb) <= y1 for x0, y0, x1, y1 in boxes):
                        removed += 1
                        reopen = match.group(1) != "NEW"
                        if match.group(7):
                            writer.write("      ;\n")
                        continue
            writer.write(line)
    return removed


def strip(args):
    boxes = [[round(float(value) * 1000) for value in box.split(",")] for box in args.box]
    if any(len(box) != 4 for box in boxes):
        raise CheckError("each box must be X0,Y0,X1,Y1 in um")
    removed = cut_straps(args.def_file, args.out, args.net, args.layer, boxes)
    if removed < args.at_least:
        raise CheckError(f"{removed} {args.layer} straps of {args.net} in {' '.join(args.box)}, "
                         f"expected at least {args.at_least}")
    print(f"fault: {removed} {args.layer} straps of {args.net} within {' '.join(args.box)} um "
          f"left out of {args.out}")


# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

def read_mode(folder):
    folder = pathlib.Path(folder)
    result = folder / "result.txt"
    window = folder / "activity.txt"
    for path in (result, window):
        if not path.is_file():
            raise CheckError(f"{path} is missing")
    mode = {"drops": {}}
    for number, line in enumerate(result.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if fields[0] == "mode" and len(fields) == 2:
                mode["name"] = fields[1]
            elif fields[0] == "supply_v" and len(fields) == 2:
                mode["supply_v"] = float(fields[1])
            elif fields[0] == "annotated" and len(fields) == 3:
                mode["annotated"] = (int(fields[1]), int(fields[2]))
            elif fields[0] == "power_mw" and len(fields) == 3:
                mode["power_mw"], mode["pad_mw"] = float(fields[1]), float(fields[2])
            elif fields[0] == "drop" and len(fields) == 8:
                mode["drops"][fields[1]] = {
                    "mv": float(fields[2]), "load_mw": float(fields[3]),
                    "at": f"{fields[4]} ({fields[5]}, {fields[6]})", "sources": int(fields[7])}
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{result}:{number}: line not understood: {line}")
    for line in window.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "window_ns":
            mode["window_ns"] = float(fields[1])
    missing = [key for key in ("name", "supply_v", "annotated", "power_mw", "window_ns")
               if key not in mode]
    if missing:
        raise CheckError(f"{folder}: no {', '.join(missing)}")
    return mode


# The sign-off command's own figures of the workload, quoted as they stand
def read_signoff(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"sign-off report {path} is missing")
    try:
        report = json.loads(path.read_text())
        power = float(report["figures"]["power_mw"])
        pads = float(report["figures"]["pad_power_mw"])
        items = report["checks"]["ir"]["items"]
    except (ValueError, KeyError, TypeError):
        raise CheckError(f"{path}: no power figures or ir items")
    drops = {}
    for item in items:
        name = item.get("name", "")
        match = re.match(r"^([\d.]+) % \(at most [\d.]+\), ([\d.]+) mV at (\S+ \([^)]*\))",
                         item.get("text", ""))
        if not name.startswith("drop/") or not match:
            raise CheckError(f"{path}: ir item not understood: {item}")
        drops[name[len("drop/"):]] = {"mv": float(match.group(2)), "load_mw": power - pads,
                                      "at": match.group(3), "sources": None}
    return {"name": "func", "power_mw": power, "pad_mw": pads, "window_ns": None,
            "annotated": None, "drops": drops, "source": "workload (sign-off)"}


def table(args):
    if args.limit is None or args.supply is None:
        raise CheckError("no limit or supply given")
    limit_mv = args.limit / 100 * args.supply * 1000
    modes = []
    if args.signoff:
        modes.append(read_signoff(args.signoff))
    for folder in args.modes:
        mode = read_mode(folder)
        if abs(mode["supply_v"] - args.supply) > 1e-6:
            raise CheckError(f"{folder}: analysed at {mode['supply_v']} V, not {args.supply} V")
        mode["source"] = BENCHES.get(mode["name"], "netlist dump")
        modes.append(mode)
    if not modes:
        raise CheckError("no mode to judge")

    header = (f"{'mode':<6} {'activity':<22} {'window_us':>9} {'power_mw':>8} {'load_mw':>7} "
              f"{'net':<4} {'drop_mv':>7} {'drop_pct':>8} {'limit_pct':>9}  {'result':<6} worst at")
    lines = [f"Static IR drop of each mode at the typical corner ({args.supply:.2f} V), fed at "
             f"the supply pads of each net.",
             f"The limit is {args.limit}% of the supply ({limit_mv:.1f} mV) at the mode's own "
             f"power.", "", header]
    failures = []
    for mode in modes:
        for net in args.nets:
            drop = mode["drops"].get(net)
            if drop is None:
                raise CheckError(f"mode {mode['name']}: no drop on {net}")
            percent = drop["mv"] / (args.supply * 1000) * 100
            over = drop["mv"] > limit_mv
            if over:
                failures.append(f"{mode['name']} {net}: {drop['mv']:.2f} mV ({percent:.3f}%) is "
                                f"over the limit of {limit_mv:.1f} mV")
            window = "-" if mode["window_ns"] is None else f"{mode['window_ns'] / 1e3:.3f}"
            load = "-" if drop["load_mw"] is None else f"{drop['load_mw']:.2f}"
            lines.append(f"{mode['name']:<6} {mode['source']:<22} {window:>9} "
                         f"{mode['power_mw']:>8.2f} {load:>7} {net:<4} {drop['mv']:>7.2f} "
                         f"{percent:>8.3f} {args.limit:>9.1f}  {'FAIL' if over else 'pass':<6} "
                         f"{drop['at']}")
    lines += ["", "power_mw is the whole chip's power and load_mw what the grid carries once "
              "the pads' own power is left out.",
              "Every figure rests on the typical Liberty alone and is an estimate.",
              "The shift and mbist rows take their activity from dumps of a few microseconds.",
              "The func row quotes the sign-off command's report and was not run by this check."
              if args.signoff else "No func row was asked for."]
    text = "\n".join(lines) + "\n"
    if args.out:
        pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.out).write_text(text)
    print(text, end="")
    if failures:
        raise CheckError("\n".join(failures))
    print(f"PASS every mode within {args.limit}% on {', '.join(args.nets)}")


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

GOOD_RESULT = """mode shift
supply_v 1.2
annotated 241007 241081
power_mw 56.400 11.100
drop VDD 4.250 45.300 FILLER_1 1459.680 585.900 6
drop VSS 4.400 45.300 FILLER_2 1459.680 589.680 6
"""


# A table that cannot be judged must fail, and so must a drop over the limit
def self_test():
    cases = {
        "passes":            (GOOD_RESULT, "window_ns 2560.000\n", True),
        "over the limit":    (GOOD_RESULT.replace("4.400", "19.300"), "window_ns 2560.000\n", False),
        "no VSS":            (GOOD_RESULT.split("drop VSS")[0], "window_ns 2560.000\n", False),
        "unparsed line":     (GOOD_RESULT + "drop VDD four\n", "window_ns 2560.000\n", False),
        "no window":         (GOOD_RESULT, "", False),
        "no result":         (None, "window_ns 2560.000\n", False),
        "other supply":      (GOOD_RESULT.replace("supply_v 1.2", "supply_v 1.08"),
                              "window_ns 2560.000\n", False),
    }
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (result, window, should_pass) in cases.items():
            mode = pathlib.Path(folder) / name.replace(" ", "_")
            mode.mkdir()
            if result is not None:
                (mode / "result.txt").write_text(result)
            (mode / "activity.txt").write_text(window)
            args = argparse.Namespace(limit=1.6, supply=1.2, signoff=None, modes=[mode],
                                      nets=["VDD", "VSS"], out=None)
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    table(args)
                passed = True
            except CheckError:
                passed = False
            if passed != should_pass:
                wrong += 1
                print(f"self-test: '{name}' judged {'pass' if passed else 'fail'}")

        dump = pathlib.Path(folder) / "short.vcd"
        dump.write_text("$timescale 1 ps $end\n$scope module tb $end\n$upscope $end\n"
                        "$enddefinitions $end\n#1000\n$dumpvars\n0!\n$end\n#2000\n1!\n"
                        "#3000\n$dumpoff\nx!\n$end\n#9000\n")
        try:
            activity(argparse.Namespace(dump=dump, out=pathlib.Path(folder) / "short_sta.vcd",
                                        window_ns=8.0))
            wrong += 1
            print("self-test: a dump shorter than its window was accepted")
        except CheckError:
            pass
    if wrong:
        raise CheckError(f"self-test: {wrong} cases judged wrongly")
    print(f"self-test: {len(cases) + 1} cases judged as intended")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    dump = commands.add_parser("activity")
    dump.add_argument("dump")
    dump.add_argument("out")
    dump.add_argument("--window-ns", type=float, required=True)

    fault = commands.add_parser("strip")
    fault.add_argument("def_file")
    fault.add_argument("out")
    fault.add_argument("--net", required=True)
    fault.add_argument("--layer", required=True)
    fault.add_argument("--box", required=True, nargs="+", help="X0,Y0,X1,Y1 in um, one or more")
    fault.add_argument("--at-least", type=int, default=1)

    judge = commands.add_parser("table")
    judge.add_argument("modes", nargs="*")
    judge.add_argument("--limit", type=float)
    judge.add_argument("--supply", type=float)
    judge.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    judge.add_argument("--signoff", help="report.json of a sign-off run, for the func row")
    judge.add_argument("--out")

    commands.add_parser("self-test")

    args = parser.parse_args()
    try:
        if args.command == "activity":
            activity(args)
        elif args.command == "strip":
            strip(args)
        elif args.command == "table":
            table(args)
        else:
            self_test()
    except CheckError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
