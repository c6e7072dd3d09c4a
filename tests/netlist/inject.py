#!/usr/bin/env python3
# ==============================================================================
# inject.py : graded stuck-at faults injected into the netlist
# ==============================================================================
"""Inject graded stuck-at faults into the netlist and run the pattern bench."""

import argparse
import collections
import concurrent.futures
import pathlib
import random
import shlex
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from netsim import CHAINS, RunError  # noqa: E402
from patterns import read_pattern_set, read_plan, read_unload  # noqa: E402

DETECTED = ("DT", "DF", "DR", "DM")
SHOWN = 12


# ------------------------------------------------------------------------------
# Fault list
# ------------------------------------------------------------------------------

# Line: pin stuck class first_pattern cause_or_proof | equivalent pins
def read_faults(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise RunError(f"fault list {path} is missing")
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("|")[0].split()
        if len(fields) < 4 or fields[1] not in ("0", "1") or fields[2] not in DETECTED + ("UT", "ND"):
            raise RunError(f"{path}:{number}: line not understood")
        first = fields[3]
        if fields[2] in ("DT", "DR") and not first.isdigit():
            raise RunError(f"{path}:{number}: a DT fault without its first detecting pattern")
        faults.append({"pin": fields[0], "value": int(fields[1]), "class": fields[2],
                       "pattern": int(first) if first.isdigit() else None})
    if not faults:
        raise RunError(f"{path}: no faults")
    return faults


def draw(faults, seed, detected, undetected):
    generator = random.Random(seed)
    found = [fault for fault in faults if fault["class"] in DETECTED]
    missed = [fault for fault in faults if fault["class"] == "ND"]
    if len(found) < detected or len(missed) < undetected:
        raise RunError(f"{len(found)} detected and {len(missed)} undetected faults, fewer than drawn")
    return generator.sample(found, detected) + generator.sample(missed, undetected)


# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# Chunk of every pattern index, and the set that holds it
def chunk_map(sets):
    chunks = {}
    for path in sets:
        for pattern in read_pattern_set(path):
            chunks[pattern["index"]] = (pattern["chunk"], path)
    return chunks


def runs_of(fault, chunks):
    by_chunk = collections.defaultdict(list)
    for index, (chunk, path) in chunks.items():
        by_chunk[(chunk, path)].append(index)
    if fault["class"] in ("DT", "DR"):
        chunk, path = chunks[fault["pattern"]]
        first = min(by_chunk[(chunk, path)])
        return [(chunk, path, f"{first}-{fault['pattern']}")]
    if fault["class"] in ("DF", "DM"):
        chunk, path = chunks[0]
        return [(chunk, path, "0-1")]
    return [(chunk, path, None) for chunk, path in sorted(by_chunk)]


def run_one(job):
    folder, prepare, command = job
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "prepare.log", "w") as log:
        if subprocess.run(prepare, stdout=log, stderr=subprocess.STDOUT).returncode:
            return f"{folder}: prepare failed"
    with open(folder / "sim.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    (folder / "exit_status").write_text(f"{status}\n")
    return None


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# Patterns whose unload differs from the reference in a known bit, and those
# that only unload unknown where the reference is known
def differences(folder, reference):
    plan = read_plan(folder)
    expected_plan = read_plan(reference)
    unloaded = read_unload(folder, plan)
    expected = read_unload(reference, expected_plan)
    phase_of = {pattern["index"]: phase for phase, pattern in enumerate(expected_plan["patterns"])}
    miscompares = collections.Counter()
    unknown = collections.Counter()
    for phase, pattern in enumerate(plan["patterns"]):
        reference_phase = phase_of.get(pattern["index"])
        if reference_phase is None:
            raise RunError(f"{folder}: pattern {pattern['index']} is not in the reference {reference}")
        for shift in range(plan["cycles"]):
            got = unloaded[phase + 1][shift]
            want = expected[reference_phase + 1][shift]
            for chain in range(CHAINS):
                if want[chain] not in "01":
                    continue
                if got[chain] in "01" and got[chain] != want[chain]:
                    miscompares[pattern["index"]] += 1
                elif got[chain] not in "01":
                    unknown[pattern["index"]] += 1
    return miscompares, unknown


def bench_notes(folder):
    log = (folder / "sim.log").read_text(errors="replace")
    notes = []
    if "MBIST_STATUS 0x000000000003 " not in log:
        notes.append("MBIST step failed")
    if "SCAN_CFG reads" in log:
        notes.append("SCAN_CFG read-back failed")
    return notes


def verdict(fault, results):
    miscompares = collections.Counter()
    unknown = collections.Counter()
    notes = []
    for found, maybe, extra in results:
        miscompares.update(found)
        unknown.update(maybe)
        notes += extra
    if fault["class"] == "DT":
        passed = miscompares[fault["pattern"]] > 0
        want = f"a miscompare in pattern {fault['pattern']}"
    elif fault["class"] == "DF":
        passed = sum(miscompares.values()) > 0
        want = "a miscompare in the first patterns"
    elif fault["class"] == "DR":
        passed = "SCAN_CFG read-back failed" in notes or miscompares[fault["pattern"]] > 0
        want = f"a failed SCAN_CFG read-back or a miscompare in pattern {fault['pattern']}"
    elif fault["class"] == "DM":
        passed = "MBIST step failed" in notes
        want = "a failed MBIST step"
    else:
        passed = not miscompares
        want = "no miscompare"
    seen = ", ".join(f"{index}:{count}" for index, count in sorted(miscompares.items())[:6]) or "none"
    line = (f"{'pass' if passed else 'FAIL'}  {fault['class']}  {fault['pin']} stuck-at-{fault['value']}"
            f"  expected {want}; miscompares by pattern {seen}")
    if unknown:
        line += f"; unknown bits in {len(unknown)} patterns"
    if notes:
        line += "; " + ", ".join(sorted(set(notes)))
    return passed, line


# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------

def check(args):
    faults = read_faults(args.faults)
    chosen = draw(faults, args.seed, args.detected, args.undetected)
    if args.plant_undetected:
        # An undetected fault listed as detected in the first pattern, which
        # the check must refuse
        missed = [fault for fault in faults if fault["class"] == "ND" and fault not in chosen]
        planted = dict(random.Random(args.seed + 1).choice(missed), **{"class": "DT", "pattern": 0,
                                                                      "planted": True})
        chosen.append(planted)
    chunks = chunk_map(args.sets)
    references = {}
    for item in args.reference:
        chunk, _, folder = item.partition("=")
        references[int(chunk)] = pathlib.Path(folder)
    for chunk, _ in set(chunks.values()):
        if chunk not in references or not (references[chunk] / "unload.txt").is_file():
            raise RunError(f"chunk {chunk} has no reference run with an unload")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    jobs = []
    plans = []
    for number, fault in enumerate(chosen):
        runs = []
        for chunk, path, selection in runs_of(fault, chunks):
            folder = out / f"fault_{number:03d}_chunk_{chunk}"
            prepare = [sys.executable, str(pathlib.Path(__file__).parent / "patterns.py"), "prepare",
                       "--netlist", args.netlist, "--chains", args.chains, "--patterns", str(path),
                       "--models", args.models, "--out", str(folder), "--chunk", str(chunk),
                       "--fault", f"{fault['pin']}:{fault['value']}"]
            if selection:
                prepare += ["--select", selection]
            command = shlex.split(args.command.replace("{sources}", str(folder / "sources.f")))
            jobs.append((folder, prepare, command))
            runs.append((folder, references[chunk]))
        plans.append((fault, runs))

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        failures = [message for message in pool.map(run_one, jobs) if message]
    if failures:
        raise RunError("runs that could not be prepared:\n" + "\n".join(failures[:SHOWN]))

    lines = []
    wrong = []
    planted_caught = None
    for fault, runs in plans:
        results = []
        for folder, reference in runs:
            if not (folder / "unload.txt").is_file():
                raise RunError(f"{folder}: the bench left no unload (see sim.log)")
            found, maybe = differences(folder, reference)
            results.append((found, maybe, bench_notes(folder)))
        passed, line = verdict(fault, results)
        if fault.get("planted"):
            planted_caught = not passed
            line = "planted: " + line
        elif not passed:
            wrong.append(line)
        lines.append(line)
    summary = collections.Counter(fault["class"] for fault in chosen if not fault.get("planted"))
    report = "\n".join(lines)
    (out / "report.txt").write_text(report + "\n")
    print(report)
    print(f"{len(chosen) - bool(args.plant_undetected)} faults injected ({summary['DT']} DT, "
          f"{summary['DF']} DF, {summary['DR']} DR, {summary['DM']} DM, {summary['ND']} ND), "
          f"{len(wrong)} disagree with the grade")
    if args.plant_undetected:
        if not planted_caught:
            raise RunError("the planted error was missed: an undetected fault listed as detected passed")
        print("caught as intended: the undetected fault listed as detected fails the check")
    if args.expect_disagreement:
        if not wrong:
            raise RunError("the planted grading error was missed: every fault agrees with the grade")
        print(f"caught as intended: {len(wrong)} faults disagree with the planted grade")
        return
    if wrong:
        raise RunError(f"{len(wrong)} faults disagree with the grade:\n" + "\n".join(wrong[:SHOWN]))
    print("PASS injection check")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--faults", required=True, help="fault list of the grade")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, help="file list of the kit's models")
    parser.add_argument("--sets", nargs="+", required=True, help="pattern sets in their order")
    parser.add_argument("--reference", nargs="+", required=True, help="CHUNK=FOLDER of each reference run")
    parser.add_argument("--command", required=True, help="bench command, {sources} for the run's file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--detected", type=int, default=100)
    parser.add_argument("--undetected", type=int, default=30)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--plant-undetected", action="store_true",
                        help="add an undetected fault listed as detected, which must fail")
    parser.add_argument("--expect-disagreement", action="store_true",
                        help="the grade was made with a planted error, which must show")
    args = parser.parse_args()
    try:
        check(args)
    except RunError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
