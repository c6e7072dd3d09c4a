#!/usr/bin/env python3
# ==============================================================================
# pattern_timing.py : SDF annotation and timing checks of poppy runs
# ==============================================================================
"""Judge the SDF annotation and timing check report of a timed pattern run."""

import argparse
import collections
import pathlib
import re
import sys

ANNOTATION = re.compile(r"^\[sdf\] (?P<file>\S+) \((?P<delay>Min|Typ|Max), scope \S+\): "
                        r"cells (?P<matched>\d+)/(?P<cells>\d+) matched "
                        r"\((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
                        r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); "
                        r"INTERCONNECT/PORT (?P<wires>\d+) \((?P<wires_applied>\d+) applied, "
                        r"(?P<unresolved>\d+) unresolved\); "
                        r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); .*?"
                        r"skipped constructs (?P<skipped>\d+); parse errors (?P<errors>\d+); .*?"
                        r"(?P<infeasible>\d+) infeasible; .*?"
                        r"(?P<default>\d+) path rows at default\)", re.M)
NOT_APPLIED = re.compile(r"^poppy: warning: (\S+): (\d+) entries were not applied$", re.M)
SUMMARY = re.compile(r"^\[tchk\] timing checks \(report-only, unit (\w+)\): (\d+) violation", re.M)
HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"

ACCEPTED = pathlib.Path(__file__).resolve().parents[1] / "tests" / "netlist" / "sdf_unapplied.txt"
CORNERS = {"Max": "slow", "Min": "fast"}

# ------------------------------------------------------------------------------
# Unapplied SDF entries
# ------------------------------------------------------------------------------

# Each kind is one figure of the simulator's summary. The simulator counts
# path, unresolved and check entries in its warning, but not the
# interconnects to a port of the scope that it leaves out.
KINDS = {
    "path":       "paths not applied",
    "unresolved": "interconnects unresolved",
    "port":       "interconnects neither applied nor unresolved",
    "check":      "timing checks not applied",
    "default":    "model path rows left at their own delay",
    "infeasible": "negative-limit windows without a solution",
}
WARNED = ("path", "unresolved", "check")

# The entries of each accepted class, as a cell type (or any) and the text of
# the entry. Classes of the last two kinds have no SDF entry.
CLASSES = {
    "bond_pad_wire":     ("unresolved", None,
                          re.compile(r"\(INTERCONNECT (\S+ IO_BOND_\S+|IO_BOND_\S+ \S+) \(")),
    "antenna_wire":      ("unresolved", None,
                          re.compile(r"\(INTERCONNECT \S+ ANTENNA_\d+\.\w+ \(")),
    "output_port_wire":  ("port", None,
                          re.compile(r"\(INTERCONNECT \S+ [A-Za-z_]\w*(\[\d+\])?( \([0.:]*\))+\)$")),
    "tdo_enable_path":   ("path", "sg13g2_IOPadTriOut16mA",
                          re.compile(r"\(IOPATH c2p_en pad ")),
    "bist_clock_output": ("default", None, None),
    "address_window":    ("infeasible", None, None),
}
CHECK_WORDS = ("(SETUP ", "(HOLD ", "(SETUPHOLD ", "(RECOVERY ", "(REMOVAL ", "(RECREM ", "(WIDTH ",
               "(PERIOD ", "(SKEW ", "(NOCHANGE ")


class TimingError(Exception):
    pass


def read_accepted(path):
    if not path.is_file():
        raise TimingError(f"list of accepted entries {path} is missing")
    accepted = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 4)
        if len(fields) != 5 or not fields[2].isdigit() or not fields[3].isdigit():
            raise TimingError(f"{path}:{number}: expected 'class kind slow fast reason'")
        name, kind = fields[0], fields[1]
        if name not in CLASSES or CLASSES[name][0] != kind or name in accepted:
            raise TimingError(f"{path}:{number}: class {name} of kind {kind} is not known here "
                              f"or is given twice")
        accepted[name] = {"kind": kind, "slow": int(fields[2]), "fast": int(fields[3])}
    if not accepted:
        raise TimingError(f"{path} lists no class")
    return accepted


# Totals of each kind and the entries of each class in the SDF itself
def count_sdf(path):
    if not path.is_file():
        raise TimingError(f"SDF {path} is missing")
    totals = collections.Counter()
    found = collections.Counter()
    cell_type = None
    with path.open() as handle:
        for line in handle:
            entry = line.strip()
            if entry.startswith("(CELLTYPE "):
                cell_type = entry.split('"')[1]
                continue
            if "(IOPATH " in entry:
                totals["paths"] += 1
            elif entry.startswith(("(INTERCONNECT ", "(PORT ")):
                totals["wires"] += 1
            elif entry.startswith(CHECK_WORDS):
                totals["checks"] += 1
            else:
                continue
            for name, (_, cell, text) in CLASSES.items():
                if text and (cell is None or cell == cell_type) and text.search(entry):
                    found[name] += 1
    return totals, found


def check_annotation(log, accepted, expect_unlisted):
    found = ANNOTATION.search(log)
    if not found:
        raise TimingError("no SDF annotation summary understood in sim.log")
    figures = {key: int(value) for key, value in found.groupdict().items() if value.isdigit()}
    corner = CORNERS.get(found["delay"])
    if corner is None:
        raise TimingError(f"{found['delay']} delays belong to no corner")
    print(f"SDF {found['file']} ({corner}): {figures['matched']} of {figures['cells']} cells, "
          f"{figures['paths_applied']} of {figures['paths']} paths, "
          f"{figures['wires_applied']} of {figures['wires']} interconnects, "
          f"{figures['checks_applied']} of {figures['checks']} timing checks applied")
    if figures["matched"] != figures["cells"] or figures["missing"] or figures["mismatch"] \
            or figures["errors"] or figures["skipped"]:
        raise TimingError(f"the SDF does not fit the netlist ({figures['missing']} cells not "
                          f"found, {figures['mismatch']} of another type, {figures['skipped']} "
                          f"constructs skipped, {figures['errors']} parse errors)")

    # What the simulator left out, by kind
    left = {
        "path":       figures["paths"] - figures["paths_applied"],
        "unresolved": figures["unresolved"],
        "port":       figures["wires"] - figures["wires_applied"] - figures["unresolved"],
        "check":      figures["checks"] - figures["checks_applied"],
        "default":    figures["default"],
        "infeasible": figures["infeasible"],
    }
    warned = [int(count) for file, count in NOT_APPLIED.findall(log) if file == found["file"]]
    if len(warned) > 1 or sum(warned) != sum(left[kind] for kind in WARNED):
        raise TimingError(f"the simulator's count of entries not applied ({sum(warned)}) is not "
                          f"the sum of its summary's figures")

    # The same totals from the SDF, and the entries of each class
    totals, entries = count_sdf(pathlib.Path(found["file"]))
    for key in ("paths", "wires", "checks"):
        if totals[key] != figures[key]:
            raise TimingError(f"{totals[key]} {key} read from the SDF, the simulator read "
                              f"{figures[key]}")

    problems = []
    print("  kind        left  listed")
    for kind, meaning in KINDS.items():
        listed = sum(item[corner] for item in accepted.values() if item["kind"] == kind)
        print(f"  {kind:10s}  {left[kind]:4d}  {listed:6d}")
        planted = expect_unlisted.get(kind, 0)
        if left[kind] - listed != planted:
            problems.append(f"{left[kind]} {meaning}, {listed} listed and {planted} planted")
    print("  class              kind        in SDF  listed")
    for name, item in accepted.items():
        in_sdf = entries[name] if CLASSES[name][2] else "-"
        print(f"  {name:17s}  {item['kind']:10s}  {in_sdf:>6}  {item[corner]:6d}")
        if CLASSES[name][2] and entries[name] != item[corner]:
            problems.append(f"{entries[name]} entries of class {name} in the SDF, {item[corner]} listed")
    return problems


# ------------------------------------------------------------------------------
# Timing check violations
# ------------------------------------------------------------------------------

def check_violations(log, report_file, expect_setup):
    lines = report_file.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise TimingError(f"{report_file}: header not understood")
    rows = collections.Counter()
    worst = {}
    limits = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8 or not fields[6].lstrip("-").isdigit() or not fields[7].lstrip("-").isdigit():
            raise TimingError(f"{report_file}:{number}: line not understood")
        key = (fields[2], fields[3], fields[1].split(".", 2)[-1])
        rows[key] += 1
        worst[key] = max(worst.get(key, 0), int(fields[7]))
        limits.append((key[2], key[1], int(fields[6])))
    total = sum(rows.values())
    summary = SUMMARY.search(log)
    if not summary or summary[1] != "1ps" or int(summary[2]) != total:
        raise TimingError(f"the log's violation count in picoseconds does not match the {total} "
                          f"rows of {report_file.name}")

    print(f"timing check violations: {total}")
    if rows:
        print("  count  worst (ps)  cell                              check    instance")
        for key, count in sorted(rows.items(), key=lambda item: -item[1]):
            cell, kind, instance = key
            print(f"  {count:5d}  {worst[key]:10d}  {cell:32s}  {kind:7s}  {instance}")
    if expect_setup is None:
        return [f"{total} timing check violations"] if total else []

    # The report names no pin, so the planted limit marks it
    instance, pin, limit = expect_setup
    elsewhere = sum(1 for fields in limits if fields != (instance, "$setup", limit))
    if not total:
        return [f"no setup violation of {limit} ps at {instance}/{pin}"]
    if elsewhere:
        return [f"{elsewhere} of {total} violations are no setup violations of {limit} ps "
                f"at {instance}/{pin}"]
    print(f"every violation is a setup violation of {limit} ps at {instance}/{pin}")
    return []


def check(run, accepted_file, expect_unlisted, expect_setup):
    run = pathlib.Path(run)
    log_file = run / "sim.log"
    report_file = run / "timing_checks.txt"
    if not log_file.is_file() or not report_file.is_file():
        raise TimingError(f"{run}: sim.log or timing_checks.txt is missing")
    log = log_file.read_text(errors="replace")
    accepted = read_accepted(accepted_file)
    problems = check_annotation(log, accepted, expect_unlisted)
    problems += check_violations(log, report_file, expect_setup)
    for problem in problems:
        print(f"FAIL {run.name}: {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    if expect_setup or expect_unlisted:
        print(f"caught as intended ({run.name})")
    else:
        print(f"PASS timing checks ({run.name})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder with sim.log and timing_checks.txt")
    parser.add_argument("--accepted", type=pathlib.Path, default=ACCEPTED,
                        help="classes of SDF entries that may stay unapplied")
    parser.add_argument("--expect-unlisted", metavar="KIND=COUNT", action="append", default=[],
                        help="planted fault: exactly COUNT entries of KIND outside the list")
    parser.add_argument("--expect-setup", metavar="INSTANCE/PIN=NS",
                        help="planted fault: setup violations of this raised limit alone")
    args = parser.parse_args()
    try:
        expect_unlisted = {}
        for item in args.expect_unlisted:
            kind, _, count = item.partition("=")
            if kind not in KINDS or not count.isdigit():
                raise TimingError(f"{item}: expected KIND=COUNT with KIND one of {', '.join(KINDS)}")
            expect_unlisted[kind] = int(count)
        expect_setup = None
        if args.expect_setup:
            planted = re.fullmatch(r"(\S+)/(\w+(?:\[\d+\])?)=(\d+(?:\.\d+)?)", args.expect_setup)
            if not planted:
                raise TimingError(f"{args.expect_setup}: expected INSTANCE/PIN=NS")
            expect_setup = (planted[1], planted[2], round(float(planted[3]) * 1000))
        check(args.run, args.accepted, expect_unlisted, expect_setup)
    except TimingError as error:
        print(f"FAIL {args.run}: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
