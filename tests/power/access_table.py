#!/usr/bin/env python3
# ==============================================================================
# access_table.py : SRAM accesses per frame against the algorithm
# ==============================================================================
"""access_table.py ACCESSES

Reads the ACCESS, ACCESS_MEAN and TWIDDLE lines of the access monitor and
prints the accesses per complete frame of every macro and port beside the
count that the acquisition algorithm needs, then the twiddle words of each
stage against the reads made. Exits 1 on an unparsed line, a missing macro
or port, no complete frame, or a monitor mean that disagrees with the lines.
"""

import re
import sys
from collections import defaultdict

POINTS = 1024
STAGES = 10
BINS = 5
LANES = 2
TABLE_WORDS = 256
CAPTURE_WRITES = POINTS

SINGLE_PORT = ["frame0_bank0", "frame0_bank1", "frame1_bank0", "frame1_bank1",
               "code_bank0", "code_bank1", "twiddle_bank0", "twiddle_bank1"]
WORK = ["work_bank0", "work_bank1", "work_bank2", "work_bank3"]
PORTS = [(macro, "A") for macro in SINGLE_PORT] + [(macro, "A") for macro in WORK] \
    + [(macro, "B") for macro in WORK]
COUNTS = ["cycles", "reads", "writes", "bist_reads", "bist_writes", "repeats", "unused"]

ACCESS = re.compile(
    r"^ACCESS frame=(pre|tail|\d+) macro=(\w+) port=([AB]) cycles=(\d+) reads=(\d+) "
    r"writes=(\d+) bist_reads=(\d+) bist_writes=(\d+) repeats=(\d+) unused=(\d+|-)$")
MEAN = re.compile(
    r"^ACCESS_MEAN frames=(\d+) macro=(\w+) port=([AB]) cycles=([\d.]+) reads=([\d.]+) "
    r"writes=([\d.]+) bist_reads=([\d.]+) bist_writes=([\d.]+) repeats=([\d.]+) unused=([\d.]+|-)$")
NO_MEAN = re.compile(r"^ACCESS_MEAN frames=0$")
TWIDDLE = re.compile(
    r"^TWIDDLE frame=(\d+) bank=([01]) pass=(frame|code|bins) bin=(\d) stage=(\d+) reads=(\d+) "
    r"repeats=(\d+) distinct=(\d+) shared=(\d+)$")


def fail(message):
    print(f"access_table: {message}", file=sys.stderr)
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


# ------------------------------------------------------------------------------
# Monitor output
# ------------------------------------------------------------------------------

def read_monitor(path):
    intervals = defaultdict(dict)
    means = {}
    twiddle = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line_number, line in enumerate(lines, 1):
        match = ACCESS.match(line)
        if match:
            frame, macro, port = match.group(1), match.group(2), match.group(3)
            if (macro, port) not in PORTS:
                fail(f"line {line_number}: unknown macro or port {macro} {port}")
            if (macro, port) in intervals[frame]:
                fail(f"line {line_number}: second line for {macro} {port} in frame {frame}")
            intervals[frame][(macro, port)] = dict(zip(COUNTS, map(number, match.groups()[3:])))
            continue
        match = MEAN.match(line)
        if match:
            macro, port = match.group(2), match.group(3)
            if (macro, port) not in PORTS:
                fail(f"line {line_number}: unknown macro or port {macro} {port}")
            values = dict(zip(COUNTS, map(number, match.groups()[3:])))
            values["frames"] = int(match.group(1))
            means[(macro, port)] = values
            continue
        if NO_MEAN.match(line):
            means["none"] = True
            continue
        match = TWIDDLE.match(line)
        if match:
            twiddle.append({
                "frame": int(match.group(1)), "bank": int(match.group(2)), "pass": match.group(3),
                "bin": int(match.group(4)), "stage": int(match.group(5)), "reads": int(match.group(6)),
                "repeats": int(match.group(7)), "distinct": int(match.group(8)),
                "shared": int(match.group(9))})
            continue
        fail(f"line {line_number}: unparsed: {line[:80]!r}")
    return intervals, means, twiddle


def complete_frames(intervals, means):
    frames = sorted(int(frame) for frame in intervals if frame.isdigit())
    if not frames:
        fail("no complete frame in the monitor output")
    if frames != list(range(1, len(frames) + 1)):
        fail(f"frame numbers not consecutive from 1: {frames[:5]} ..")
    for frame in ["pre", "tail"] + [str(frame) for frame in frames]:
        if frame not in intervals:
            fail(f"no lines for interval {frame} (output cut short?)")
        missing = [f"{macro} {port}" for macro, port in PORTS if (macro, port) not in intervals[frame]]
        if missing:
            fail(f"interval {frame} lacks {', '.join(missing)}")
    if "none" in means:
        fail("monitor counted no complete frame")
    missing = [f"{macro} {port}" for macro, port in PORTS if (macro, port) not in means]
    if missing:
        fail(f"no mean line for {', '.join(missing)}")
    return frames


def frame_means(intervals, means, frames):
    result = {}
    for key in PORTS:
        values = {}
        for count in COUNTS:
            samples = [intervals[str(frame)][key][count] for frame in frames]
            values[count] = None if samples[0] is None else sum(samples) / len(frames)
            monitor = means[key][count]
            if (values[count] is None) != (monitor is None):
                fail(f"{key[0]} {key[1]} {count}: mean and frame lines disagree on a consumer")
            if values[count] is not None and abs(values[count] - monitor) > 0.051:
                fail(f"{key[0]} {key[1]} {count}: frame lines give {values[count]:.1f}, "
                     f"monitor mean {monitor:.1f}")
        if means[key]["frames"] != len(frames):
            fail(f"{key[0]} {key[1]}: monitor mean over {means[key]['frames']} frames, lines hold {len(frames)}")
        values["bist_run"] = sum(intervals[frame][key]["bist_reads"] + intervals[frame][key]["bist_writes"]
                                 for frame in intervals)
        result[key] = values
    return result


# ------------------------------------------------------------------------------
# Accesses the algorithm needs
# ------------------------------------------------------------------------------

def forward_exponents(stage):
    span = POINTS >> stage
    return {(position % span) << (stage - 1) for position in range(POINTS) if not position & span}


def inverse_exponents(stage):
    span = 1 << (stage - 1)
    return {(position % span) << (STAGES - stage) for position in range(POINTS) if not position & span}


def table_words(exponents):
    return len({exponent % TABLE_WORDS for exponent in exponents})


# One lane where two frame or code words a cycle limit the rate: the frame
# FFT's stage 1 and the last stage of either forward transform
def lanes_of(transform, stage):
    if transform == "frame" and stage == 1:
        return 1
    if transform in ("frame", "code") and stage == STAGES:
        return 1
    return LANES


def twiddle_need():
    stages = {}
    for transform in ("frame", "code", "bins"):
        for stage in range(1, STAGES + 1):
            exponents = inverse_exponents(stage) if transform == "bins" else forward_exponents(stage)
            words = table_words(exponents)
            lanes = lanes_of(transform, stage)
            per_lane = [words] + [0] * (LANES - 1) if lanes == 1 else [max(1, words // LANES)] * LANES
            stages[(transform, stage)] = {"words": words, "per_lane": per_lane}
    return stages


def algorithm_need(stages):
    transforms = {"frame": 1, "code": 1, "bins": BINS}
    twiddle_lane = [sum(stages[(transform, stage)]["per_lane"][lane] * count
                        for (transform, count) in transforms.items() for stage in range(1, STAGES + 1))
                    for lane in range(LANES)]
    twiddle_words = sum(stages[(transform, stage)]["words"] * count
                        for (transform, count) in transforms.items() for stage in range(1, STAGES + 1))

    # Workspace reads in forward stages 2 to 10 and every inverse stage,
    # writes in forward stages 1 to 9, the product and inverse stages 1 to 9
    work_reads = 2 * (STAGES - 1) * POINTS + BINS * STAGES * POINTS
    work_writes = 2 * (STAGES - 1) * POINTS + BINS * (1 + STAGES - 1) * POINTS
    frame_reads = POINTS + BINS * POINTS
    frame_writes = POINTS + CAPTURE_WRITES
    code_reads = BINS * POINTS
    code_writes = POINTS

    need = {}
    for macro in SINGLE_PORT[:4]:
        need[(macro, "A")] = (frame_reads / 4, frame_writes / 4)
    for macro in SINGLE_PORT[4:6]:
        need[(macro, "A")] = (code_reads / 2, code_writes / 2)
    for lane, macro in enumerate(SINGLE_PORT[6:]):
        need[(macro, "A")] = (twiddle_lane[lane], 0)
    for macro in WORK:
        need[(macro, "A")] = (work_reads / 4, 0)
        need[(macro, "B")] = (0, work_writes / 4)
    groups = {
        "frame banks": (frame_reads, frame_writes),
        "code banks": (code_reads, code_writes),
        "work banks": (work_reads, work_writes),
        "twiddle banks": (twiddle_words, 0),
    }
    return need, groups


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rule(widths):
    return "  ".join("-" * width for width in widths)


def row(cells, widths, left=1):
    return "  ".join(str(cell).ljust(width) if index < left else str(cell).rjust(width)
                     for index, (cell, width) in enumerate(zip(cells, widths)))


def show(value):
    if value is None:
        return "-"
    return f"{value:,.0f}" if abs(value - round(value)) < 0.05 else f"{value:,.1f}"


NOTES = {
    "frame": "1",
    "code": "2",
    "twiddle": "3",
    "work": "4",
}


def print_ports(measured, need, frames):
    widths = [14, 4, 10, 10, 10, 10, 6, 8, 7, 4]
    print(f"SRAM accesses per frame, mean of {len(frames)} complete frames "
          f"({show(measured[PORTS[0]]['cycles'])} cycles each)")
    print()
    print(row(["Macro", "Port", "Reads", "Need", "Writes", "Need", "BIST", "Repeats", "Unused", "Note"],
              widths, 2))
    print(rule(widths))
    for key in PORTS:
        values = measured[key]
        reads_need, writes_need = need[key]
        print(row([key[0], key[1], show(values["reads"]), show(reads_need), show(values["writes"]),
                   show(writes_need), show(values["bist_reads"] + values["bist_writes"]),
                   show(values["repeats"]), show(values["unused"]),
                   NOTES[key[0].split("_")[0].rstrip("01")]], widths, 2))
    print()


def print_groups(measured, groups):
    widths = [14, 10, 10, 10, 10, 7]
    print("Accesses per frame of each kind of bank")
    print()
    print(row(["Banks", "Reads", "Need", "Writes", "Need", "Excess"], widths))
    print(rule(widths))
    members = {
        "frame banks": [(macro, "A") for macro in SINGLE_PORT[:4]],
        "code banks": [(macro, "A") for macro in SINGLE_PORT[4:6]],
        "work banks": [(macro, port) for macro in WORK for port in "AB"],
        "twiddle banks": [(macro, "A") for macro in SINGLE_PORT[6:]],
    }
    total_measured = 0
    total_need = 0
    for group, keys in members.items():
        reads = sum(measured[key]["reads"] for key in keys)
        writes = sum(measured[key]["writes"] for key in keys)
        reads_need, writes_need = groups[group]
        excess = (reads + writes) / (reads_need + writes_need)
        total_measured += reads + writes
        total_need += reads_need + writes_need
        print(row([group, show(reads), show(reads_need), show(writes), show(writes_need),
                   f"{excess:.2f}"], widths))
    print(rule(widths))
    print(row(["all", f"{total_measured:,.0f}", f"{total_need:,.0f}", "", "",
               f"{total_measured / total_need:.2f}"], widths))
    print()


def print_twiddle(twiddle, stages, frames):
    complete = set(frames)
    occurrences = defaultdict(lambda: defaultdict(list))
    for entry in twiddle:
        if entry["frame"] in complete:
            key = (entry["pass"], entry["stage"])
            occurrences[key][(entry["frame"], entry["bin"])].append(entry)
    if not occurrences:
        fail("no twiddle stage line in a complete frame")

    widths = [6, 5, 6, 5, 8, 9, 8, 8]
    print("Twiddle words per stage of one transform against the reads made (both banks, mean)")
    print()
    print(row(["Pass", "Stage", "Words", "Lanes", "Reads", "Distinct", "Repeats", "Shared"], widths, 2))
    print(rule(widths))
    varying = []
    for transform in ("frame", "code", "bins"):
        for stage in range(1, STAGES + 1):
            runs = occurrences.get((transform, stage))
            if not runs:
                fail(f"no twiddle line for {transform} stage {stage}")
            sums = defaultdict(float)
            distinct = defaultdict(set)
            for entries in runs.values():
                for entry in entries:
                    for count in ("reads", "repeats", "shared"):
                        sums[count] += entry[count]
                    distinct[entry["bank"]].add(entry["distinct"])
                sums["runs"] += 1
            if any(len(values) > 1 for values in distinct.values()):
                varying.append(f"{transform} stage {stage}")
            banks = "/".join("/".join(map(str, sorted(distinct[bank]))) if bank in distinct else "0"
                             for bank in range(LANES))
            need = stages[(transform, stage)]
            print(row([transform, stage, need["words"], lanes_of(transform, stage),
                       show(sums["reads"] / sums["runs"]), banks, show(sums["repeats"] / sums["runs"]),
                       show(sums["shared"] / sums["runs"])], widths, 2))
    print()
    transforms = {"frame": 1, "code": 1, "bins": BINS}
    words = {transform: sum(stages[(transform, stage)]["words"] for stage in range(1, STAGES + 1))
             for transform in transforms}
    per_frame = sum(words[name] * count for name, count in transforms.items())
    print(f"Words is the number of distinct table words that the stage's exponents address, "
          f"{words['frame']} per transform and {per_frame:,} per frame, against 512 reads per stage "
          f"and {512 * STAGES * (2 + BINS):,} per frame. Distinct is per bank (bank 0/bank 1). "
          "Shared counts reads of one bank at the address that the other bank reads in the same "
          "cycle. Bins rows are the mean of the five inverse transforms.")
    if varying:
        print("The distinct words differ between frames or bins for: " + ", ".join(varying) + ".")
    print()


def print_notes(measured, frames):
    print("Notes")
    print()
    print("1. Only the buffer held by the transform is read, so a frame bank's reads alternate "
          "between 3,072 and 0 from frame to frame and its mean depends on the parity of the "
          "frame count. The need assumes the buffers alternate. Writes are 512 FFT writes when "
          "the buffer is held and 512 capture writes when it is not.")
    print("2. The product reads each code word once per Doppler bin. Both code banks read the "
          "same row in a cycle (positions q and q^1). The repeats are the first reads of bins 1 "
          "to 4, at the row that the previous bin read last.")
    print("3. The RTL reads one table word per butterfly and lane (512 reads per stage), where a "
          "stage needs only its distinct words. Within a stage the walk changes the exponent "
          "every cycle except in the stages of a single word, so the repeats count only those "
          "stages and the other reuse is not consecutive. In every two-lane stage but the code "
          "FFT's stage 1 and the inverse's stage 10 both banks read the same address in the same "
          "cycle (Shared), because the lanes pair across a bit that only moves the quarter-wave "
          "rotation. Word 0 (exponents 0 and 256) is a trivial rotation, and stages that need "
          "only word 0 could skip the table. The per-bank need splits each two-lane stage's "
          "words evenly between the lanes, with at least one word each.")
    print("4. Every workspace word is read and written once per stage, as the algorithm needs. "
          "The inverse's stage 10 reads 1,024 words and the peak finder drops the lanes' second "
          "outputs (lags 512 to 1,023), which costs arithmetic but no SRAM access.")
    unused = sum(measured[key]["unused"] or 0 for key in PORTS)
    print(f"5. Unused counts single-port reads whose data no lane takes two edges later "
          f"(valid pipe of the lane input and the router's bank select), {show(unused)} per frame "
          "in all. The work banks have no such check. BIST is the mean of BIST reads and writes "
          "per complete frame.")
    print()


def main():
    if len(sys.argv) != 2:
        fail("usage: access_table.py ACCESSES")
    intervals, means, twiddle = read_monitor(sys.argv[1])
    frames = complete_frames(intervals, means)
    measured = frame_means(intervals, means, frames)
    stages = twiddle_need()
    need, groups = algorithm_need(stages)
    print_ports(measured, need, frames)
    print_groups(measured, groups)
    print_twiddle(twiddle, stages, frames)
    print_notes(measured, frames)
    bist_run = sum(values["bist_run"] for values in measured.values())
    print(f"BIST accesses over the whole run, all macros: {bist_run:,.0f}")


if __name__ == "__main__":
    main()
