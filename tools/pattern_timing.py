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

ANNOTATION = re.compile(r"^\[sdf\] (?P<file>\S+) .*?cells (?P<matched>\d+)/(?P<cells>\d+) matched "
                        r"\((?P<missing>\d+) not found, (?P<mismatch>\d+) CELLTYPE mismatch\); "
                        r"IOPATH (?P<paths>\d+) \((?P<paths_applied>\d+) applied\); .*?"
                        r"TIMINGCHECK (?P<checks>\d+) \((?P<checks_applied>\d+) applied\); .*?"
                        r"parse errors (?P<errors>\d+)", re.M)
SUMMARY = re.compile(r"^\[tchk\] timing checks .*?: (\d+) violation", re.M)
HEADER = "t\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by"


class TimingError(Exception):
    pass


def check(run):
    run = pathlib.Path(run)
    log_file = run / "sim.log"
    report_file = run / "timing_checks.txt"
    if not log_file.is_file() or not report_file.is_file():
        raise TimingError(f"{run}: sim.log or timing_checks.txt is missing")
    log = log_file.read_text(errors="replace")

    found = ANNOTATION.search(log)
    if not found:
        raise TimingError(f"{run}: no SDF annotation summary in sim.log")
    figures = {key: int(value) for key, value in found.groupdict().items() if value.isdigit()}
    print(f"SDF {found['file']}: {figures['matched']} of {figures['cells']} cells, "
          f"{figures['paths_applied']} of {figures['paths']} paths, "
          f"{figures['checks_applied']} of {figures['checks']} timing checks applied")
    if figures["matched"] != figures["cells"] or figures["missing"] or figures["mismatch"] \
            or figures["errors"]:
        raise TimingError(f"{run}: the SDF does not fit the netlist ({figures['missing']} cells not "
                          f"found, {figures['mismatch']} of another type, {figures['errors']} "
                          f"parse errors)")

    lines = report_file.read_text().splitlines()
    if not lines or lines[0] != HEADER:
        raise TimingError(f"{report_file}: header not understood")
    rows = collections.Counter()
    worst = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 8 or not fields[7].lstrip("-").isdigit():
            raise TimingError(f"{report_file}:{number}: line not understood")
        key = (fields[2], fields[3], fields[1].split(".", 2)[-1])
        rows[key] += 1
        worst[key] = max(worst.get(key, 0), int(fields[7]))
    total = sum(rows.values())
    summary = SUMMARY.search(log)
    if not summary or int(summary.group(1)) != total:
        raise TimingError(f"{run}: the log's violation count does not match the {total} rows "
                          f"of {report_file.name}")

    print(f"timing check violations: {total}")
    if rows:
        print("  count  worst (ps)  cell                              check    instance")
        for key, count in sorted(rows.items(), key=lambda item: -item[1]):
            cell, kind, instance = key
            print(f"  {count:5d}  {worst[key]:10d}  {cell:32s}  {kind:7s}  {instance}")
    if total:
        raise TimingError(f"{run}: {total} timing check violations")
    print(f"PASS timing checks ({run.name})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="run folder with sim.log and timing_checks.txt")
    args = parser.parse_args()
    try:
        check(args.run)
    except TimingError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
