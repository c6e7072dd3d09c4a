#!/usr/bin/env python3
# ==============================================================================
# netsim.py : prepare and judge the netlist simulations
# ==============================================================================
"""Prepare and judge the netlist simulations."""

import argparse
import contextlib
import io
import pathlib
import re
import sys
import tempfile

MACROS = ["frame0_bank0", "frame0_bank1", "frame1_bank0", "frame1_bank1",
          "code_bank0", "code_bank1", "work_bank0", "work_bank1",
          "work_bank2", "work_bank3", "twiddle_bank0", "twiddle_bank1"]

ARRAYS = {
    "1P": "i_SRAM_1P_behavioral_bm_bist.memory",
    "2P": "i_SRAM_2P_behavioral_bm_bist.mem_arr",
}
WORDS = {"1P_512x32": 512, "1P_256x32": 256, "2P_256x32": 256}

CHAINS = 8
CHAIN_BALANCE = 2
SCAN_FLOP = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\S+)", re.M)
LOCKUP = re.compile(r"^\s*sg13g2_dllrq_1\s+(\S+)", re.M)
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)

OUTPUTS = ["irq", "pps_out", "spi_miso", "stat[7:0]", "mod_chip", "mod_epoch",
           "mod_tx_en", "tdo"]

TIMEOUT_STATUS = 124
SHOWN_FAILURES = 40

BENCH_DIR = pathlib.Path(__file__).resolve().parent
BIST_SELECTS = 16
BIST_WATCH = "bist_en_pins.svh"
MEMORY_ENABLES = 16
ENABLE_WATCH = "enable_pins.svh"


class RunError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise RunError(f"netlist {path} is missing or empty")
    text = path.read_text(errors="replace")
    if not re.search(r"^\s*module\s+ttm_chip\b", text, re.M):
        raise RunError(f"netlist {path} has no module ttm_chip")
    return text


def plain(name):
    return name[1:] if name.startswith("\\") else name


def instance_names(text):
    return {plain(name): cell for cell, name in INSTANCE.findall(text)}


# ------------------------------------------------------------------------------
# Run folder
# ------------------------------------------------------------------------------

def fresh_folder(out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ["sim.log", "exit_status", "args.f", "fault_target.svh", BIST_WATCH, ENABLE_WATCH]:
        (out / name).unlink(missing_ok=True)
    return out


def write_args(out, plusargs):
    lines = [f"+incdir+{out.resolve()}", f"+incdir+{BENCH_DIR}"] + plusargs
    (out / "args.f").write_text("\n".join(lines) + "\n")


# A stale dump must not stand in for the run's own
def dump_args(args):
    if not args.vcd:
        return []
    vcd = pathlib.Path(args.vcd).resolve()
    vcd.parent.mkdir(parents=True, exist_ok=True)
    vcd.unlink(missing_ok=True)
    return [f"+vcd={vcd}"]


def prepare_reset(args):
    read_netlist(args.netlist)
    out = fresh_folder(args.out)
    plusargs = [f"+force_x={args.force_x}"] if args.force_x else []
    write_args(out, plusargs)


def macro_instances(text):
    found = {}
    for name, cell in instance_names(text).items():
        match = re.match(r"RM_IHPSG13_(\dP_\d+x\d+)_", cell)
        if not match:
            continue
        for index, macro in enumerate(MACROS):
            if re.search(rf"(^|/){macro}/", name):
                if index in found:
                    raise RunError(f"two macros for {macro}: {found[index][0]} and {name}")
                found[index] = (name, match.group(1))
    missing = [MACROS[index] for index in range(len(MACROS)) if index not in found]
    if missing:
        raise RunError("netlist lacks the macros " + ", ".join(missing))
    return found


# ------------------------------------------------------------------------------
# BIST select pins
# ------------------------------------------------------------------------------

BIST_WATCHED = re.compile(r"^localparam int BIST_EN_WATCHED = (\d+);$", re.M)
BIST_SUMMARY = re.compile(r"^BIST_EN check: (\d+) pins watched from [\d.]+ ns after test_mode "
                          r"rose, (\d+) moves$", re.M)


def bist_selects(text):
    pins = []
    for _, (name, shape) in sorted(macro_instances(text).items()):
        ports = ["A_BIST_EN", "B_BIST_EN"] if shape.startswith("2P") else ["A_BIST_EN"]
        pins += [(name, port) for port in ports]
    if len(pins) != BIST_SELECTS:
        raise RunError(f"{len(pins)} SRAM BIST_EN pins instead of {BIST_SELECTS}")
    return pins


# The bench includes this file to watch the pins at the macros. A netlist
# without SRAMs gets an empty list only where that is asked for.
def write_bist_watch(out, text, no_srams=False):
    if no_srams:
        if re.search(r"^\s*RM_IHPSG13_", text, re.M):
            raise RunError("the netlist holds SRAMs, so their BIST_EN pins must be watched")
        pins = []
    else:
        pins = bist_selects(text)
    slots = max(len(pins), 1)
    lines = [f"localparam int BIST_EN_WATCHED = {len(pins)};",
             f"localparam int BIST_EN_SLOTS = {slots};",
             "wire [BIST_EN_SLOTS-1:0] bist_en_pins;",
             "string bist_en_names [BIST_EN_SLOTS];"]
    for index, (name, port) in enumerate(pins):
        lines.append(f"assign bist_en_pins[{index}] = u_chip.\\{name} .{port};")
        lines.append(f'initial bist_en_names[{index}] = "{name}/{port}";')
    if not pins:
        lines.append("assign bist_en_pins[0] = 1'b0;")
    (pathlib.Path(out) / BIST_WATCH).write_text("\n".join(lines) + "\n")
    print(f"BIST_EN pins watched: {len(pins)}")


# The summary line must be there and name the pins the run was prepared with
def bist_summary(out, log):
    watch = pathlib.Path(out) / BIST_WATCH
    if not watch.is_file():
        raise RunError(f"{out}: no {BIST_WATCH}, the BIST_EN check was not prepared")
    prepared = BIST_WATCHED.search(watch.read_text())
    if not prepared:
        raise RunError(f"{watch}: pin count not found")
    found = BIST_SUMMARY.findall(log)
    if not found:
        raise RunError(f"{out}: no BIST_EN check summary in the log")
    watched, moves = (int(field) for field in found[-1])
    if watched != int(prepared.group(1)):
        raise RunError(f"{out}: the BIST_EN check watched {watched} pins of {prepared.group(1)}")
    return watched, moves


# ------------------------------------------------------------------------------
# Memory enables
# ------------------------------------------------------------------------------

ENABLE_WATCHED = re.compile(r"^localparam int ENABLE_WATCHED = (\d+);$", re.M)
ENABLE_SUMMARY = re.compile(r"^MEN check: (\d+) pins watched, (\d+) clock edges in shift, "
                            r"(\d+) violations \(\d+ high, \d+ unknown\)$", re.M)


# Each port's MEN pin with the clock pin of the same port
def memory_enables(text):
    pins = []
    for _, (name, shape) in sorted(macro_instances(text).items()):
        ports = "AB" if shape.startswith("2P") else "A"
        pins += [(name, f"{port}_MEN", f"{port}_CLK") for port in ports]
    if len(pins) != MEMORY_ENABLES:
        raise RunError(f"{len(pins)} SRAM MEN pins instead of {MEMORY_ENABLES}")
    return pins


def write_enable_watch(out, text, no_srams=False):
    if no_srams:
        if re.search(r"^\s*RM_IHPSG13_", text, re.M):
            raise RunError("the netlist holds SRAMs, so their MEN pins must be watched")
        pins = []
    else:
        pins = memory_enables(text)
    slots = max(len(pins), 1)
    lines = [f"localparam int ENABLE_WATCHED = {len(pins)};",
             f"localparam int ENABLE_SLOTS = {slots};",
             "wire [ENABLE_SLOTS-1:0] enable_pins;",
             "wire [ENABLE_SLOTS-1:0] enable_clocks;",
             "string enable_names [ENABLE_SLOTS];",
             "string enable_clock_names [ENABLE_SLOTS];"]
    for index, (name, enable, clock) in enumerate(pins):
        lines.append(f"assign enable_pins[{index}] = u_chip.\\{name} .{enable};")
        lines.append(f"assign enable_clocks[{index}] = u_chip.\\{name} .{clock};")
        lines.append(f'initial enable_names[{index}] = "{name}/{enable}";')
        lines.append(f'initial enable_clock_names[{index}] = "{clock}";')
    if not pins:
        lines.append("assign enable_pins[0] = 1'b0;")
        lines.append("assign enable_clocks[0] = 1'b0;")
    (pathlib.Path(out) / ENABLE_WATCH).write_text("\n".join(lines) + "\n")
    print(f"MEN pins watched: {len(pins)}")


# The summary must be there, on the prepared pins, and a netlist with SRAMs
# must have all 16 watched
def enable_summary(out, log):
    watch = pathlib.Path(out) / ENABLE_WATCH
    if not watch.is_file():
        raise RunError(f"{out}: no {ENABLE_WATCH}, the MEN check was not prepared")
    prepared = ENABLE_WATCHED.search(watch.read_text())
    if not prepared:
        raise RunError(f"{watch}: pin count not found")
    found = ENABLE_SUMMARY.findall(log)
    if not found:
        raise RunError(f"{out}: no MEN check summary in the log")
    watched, edges, violations = (int(field) for field in found[-1])
    if watched != int(prepared.group(1)):
        raise RunError(f"{out}: the MEN check watched {watched} pins of {prepared.group(1)}")
    if watched not in (0, MEMORY_ENABLES):
        raise RunError(f"{out}: the MEN check watched {watched} pins instead of {MEMORY_ENABLES}")
    if watched and edges == 0:
        raise RunError(f"{out}: the MEN check saw no clock edge in shift")
    return watched, violations


def prepare_mbist(args):
    text = read_netlist(args.netlist)
    out = fresh_folder(args.out)
    macros = macro_instances(text)
    target = ""
    plusargs = []
    if args.fault:
        try:
            macro, address, bit, value = (int(field, 0) for field in args.fault.split(":"))
        except ValueError:
            raise RunError(f"fault {args.fault} is not MACRO:ADDRESS:BIT:VALUE")
        if macro not in macros:
            raise RunError(f"no macro index {macro}")
        name, shape = macros[macro]
        if not 0 <= address < WORDS[shape] or not 0 <= bit < 32 or value not in (0, 1):
            raise RunError(f"fault {args.fault} lies outside {MACROS[macro]} ({shape})")
        path = f"u_chip.\\{name} .{ARRAYS[shape[:2]]}"
        target = f"`define FAULT_ARRAY {path}\n"
        plusargs += [f"+fault_macro={macro}", f"+fault_address={address}",
                     f"+fault_bit={bit}", f"+fault_value={value}"]
        print(f"stuck bit {value} at {MACROS[macro]} address {address} bit {bit}: {path}")
    if args.expect_macro is not None:
        plusargs.append(f"+expect_macro={args.expect_macro}")
    if args.cycle_limit is not None:
        plusargs.append(f"+cycle_limit={args.cycle_limit}")
    plusargs += dump_args(args)
    if args.vcd_start is not None:
        plusargs.append(f"+vcd_start={args.vcd_start}")
    if args.vcd_cycles is not None:
        plusargs.append(f"+vcd_cycles={args.vcd_cycles}")
    (out / "fault_target.svh").write_text(target)
    write_args(out, plusargs)


def read_chains(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise RunError(f"chain report {path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not all(field.isdigit() for field in fields[:3]):
            raise RunError(f"{path}:{number}: expected 'chain length lockups head tail'")
        index, length, lockups = (int(field) for field in fields[:3])
        if index >= CHAINS or index in rows or length == 0:
            raise RunError(f"{path}:{number}: bad or repeated chain {index}")
        rows[index] = (length, lockups, fields[3], fields[4])
    if sorted(rows) != list(range(CHAINS)):
        raise RunError(f"{path}: chains {sorted(rows)} instead of 0 to {CHAINS - 1}")
    return rows


def prepare_scan(args):
    text = read_netlist(args.netlist)
    rows = read_chains(args.chains)
    out = fresh_folder(args.out)

    # The report must describe this netlist
    names = instance_names(text)
    scan_flops = len(SCAN_FLOP.findall(text))
    lockups = len(LOCKUP.findall(text))
    lengths = [rows[chain][0] for chain in range(CHAINS)]
    print("chain  length  lockups  head / tail")
    for chain in range(CHAINS):
        length, latches, head, tail = rows[chain]
        print(f"{chain:5d}  {length:6d}  {latches:7d}  {head} / {tail}")
        for flop in (head, tail):
            if not names.get(flop, "").startswith("sg13g2_sdf"):
                raise RunError(f"chain {chain}: {flop} is no scan flop of the netlist")
    print(f"{sum(lengths)} flops on chains, {scan_flops} scan flops in the netlist; "
          f"{sum(row[1] for row in rows.values())} lockup latches listed, {lockups} in the netlist")
    if sum(lengths) != scan_flops:
        raise RunError(f"chains hold {sum(lengths)} flops, the netlist has {scan_flops} scan flops")
    if sum(row[1] for row in rows.values()) != lockups:
        raise RunError(f"report lists {sum(row[1] for row in rows.values())} lockup latches, "
                       f"the netlist has {lockups}")
    if max(lengths) - min(lengths) > CHAIN_BALANCE:
        raise RunError(f"chains from {min(lengths)} to {max(lengths)} flops, "
                       f"more than {CHAIN_BALANCE} apart")

    # A length offset goes into the bench's copy only, after the checks above
    if args.length_offset:
        chain, delta = (int(field) for field in args.length_offset.split(":"))
        length, latches, head, tail = rows[chain]
        rows[chain] = (length + delta, latches, head, tail)
        print(f"chain {chain} given to the bench as {length + delta} flops instead of {length}")
    write_bist_watch(out, text, args.no_srams)
    write_enable_watch(out, text, args.no_srams)

    copy = out / "scan_chains.txt"
    with open(copy, "w") as handle:
        handle.write("# chain length lockups head tail\n")
        for chain in range(CHAINS):
            handle.write("{} {} {} {} {}\n".format(chain, *rows[chain]))
    plusargs = [f"+chains={copy.resolve()}"]
    if args.random_seed is not None:
        plusargs.append(f"+random_seed={args.random_seed}")
    write_args(out, plusargs + dump_args(args))


# ------------------------------------------------------------------------------
# Judge
# ------------------------------------------------------------------------------

def verdict_of(bench, log):
    found = re.findall(rf"^{bench} (PASS|FAIL)\b", log, re.M)
    return found[-1] if found else None


# Lines that every finished run of the bench prints
def bench_tables(bench, log):
    if bench == "reset_tb":
        lines = []
        for output in OUTPUTS:
            match = re.search(rf"^{re.escape(output)} +\d+ .*$", log, re.M)
            if not match:
                raise RunError(f"no row for {output} in the output table")
            lines.append(match.group(0))
        return lines
    if bench == "mbist_tb":
        status = re.search(r"^MBIST_STATUS 0x[0-9a-f]{12}.*$", log, re.M)
        cycles = re.search(r"^mbist_cycles (-?\d+)$", log, re.M)
        if not status or not cycles:
            raise RunError("no MBIST_STATUS or mbist_cycles line")
        fields = re.findall(r"^  (done|pass|macro|address|port|bits) +(.*)$", log, re.M)
        return [status.group(0)] + [f"  {name:8s} {value}" for name, value in fields] \
            + [cycles.group(0)]
    if bench == "scan_tb":
        rows = re.findall(r"^ +\d+ +\d+ +\d+ +\d+  (?:ok|FAIL.*)$", log, re.M)
        if len(rows) != CHAINS:
            raise RunError(f"{len(rows)} chain rows instead of {CHAINS}")
        return ["chain  length  unknown before  mismatches  result"] + rows
    raise RunError(f"no bench {bench}")


def bist_lines(bench, out, log):
    if bench != "scan_tb":
        return []
    watched, moves = bist_summary(out, log)
    if moves:
        raise RunError(f"{out}: BIST_EN moved {moves} times in test mode")
    watched, violations = enable_summary(out, log)
    if violations:
        raise RunError(f"{out}: MEN was not 0 at {violations} shift edges")
    return [BIST_SUMMARY.search(log).group(0), list(ENABLE_SUMMARY.finditer(log))[-1].group(0)]


# A run passes only on exit status 0 with the bench's PASS line and its tables.
# With expect_fail it passes only where the bench itself failed on that pattern.
def judge(bench, out, expect_fail=None):
    out = pathlib.Path(out)
    status_file = out / "exit_status"
    log_file = out / "sim.log"
    if not status_file.is_file() or not log_file.is_file():
        raise RunError(f"{out}: the simulation did not run")
    status_text = status_file.read_text().strip()
    if not status_text.isdigit():
        raise RunError(f"{out}: exit status '{status_text}' not understood")
    status = int(status_text)
    if status == TIMEOUT_STATUS:
        raise RunError(f"{out}: the simulation timed out")
    log = log_file.read_text(errors="replace")
    verdict = verdict_of(bench, log)
    if verdict is None:
        tail = "\n".join(log.splitlines()[-8:])
        raise RunError(f"{out}: no verdict of {bench} (exit status {status}); log ends:\n{tail}")

    if expect_fail is None:
        lines = bench_tables(bench, log)
        if verdict != "PASS" or status != 0:
            failures = [line for line in log.splitlines()
                        if "FAIL" in line or "BIST_EN" in line or line.startswith("MEN ")]
            raise RunError(f"{out}: {bench} failed (exit status {status}):\n"
                           + "\n".join(failures[:SHOWN_FAILURES]))
        lines += bist_lines(bench, out, log)
        print("\n".join(lines))
        print(f"PASS {bench} ({out.name})")
        return

    if verdict != "FAIL" or status == 0:
        raise RunError(f"{out}: the planted fault was missed ({bench} {verdict}, "
                       f"exit status {status})")
    match = re.search(expect_fail, log, re.M)
    if not match:
        raise RunError(f"{out}: {bench} failed, but not on '{expect_fail}'")
    line = log[log.rfind("\n", 0, match.start()) + 1:log.find("\n", match.end())]
    print(f"caught as intended ({out.name}): {line.strip()}")


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

# A run that cannot be judged must fail, whatever its exit status
def self_test():
    cases = {
        "passes":    (0, "reset_tb PASS\n", None, True),
        "timeout":   (TIMEOUT_STATUS, "reset_tb PASS\n", None, False),
        "crash":     (139, "", None, False),
        "no status": (None, "reset_tb PASS\n", None, False),
        "status 0 without verdict": (0, "compiled\n", None, False),
        "PASS line, status 1": (1, "reset_tb PASS\n", None, False),
        "fault missed": (0, "reset_tb PASS\n", "irq", False),
        "fault caught": (1, "irq FAIL from 1\nreset_tb FAIL\n", "^irq .*FAIL", True),
        "failed elsewhere": (1, "tdo FAIL from 1\nreset_tb FAIL\n", "^irq .*FAIL", False),
    }
    table = "".join(f"{output}  1  0/1  0  0  ok\n" for output in OUTPUTS)
    wrong = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (status, log, pattern, should_pass) in cases.items():
            out = pathlib.Path(folder) / name.replace(" ", "_")
            out.mkdir()
            if status is not None:
                (out / "exit_status").write_text(f"{status}\n")
            (out / "sim.log").write_text(table + log if should_pass else log)
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    judge("reset_tb", out, pattern)
                passed = True
            except RunError:
                passed = False
            if passed != should_pass:
                wrong += 1
                print(f"self-test: '{name}' judged {'pass' if passed else 'fail'}")

        # The scan bench must also give the BIST_EN summary of its prepared pins
        rows = "".join(f"{chain:5d}  {1180:6d}  {1176:14d}  {0:10d}  ok\n" for chain in range(CHAINS))
        held = "BIST_EN check: 16 pins watched from 100.0 ns after test_mode rose, 0 moves\n"
        low = "MEN check: 16 pins watched, 19968 clock edges in shift, 0 violations (0 high, 0 unknown)\n"
        scan_cases = {
            "scan, BIST_EN held": (rows + held + low, 16, 16, True),
            "scan, no BIST_EN summary": (rows + low, 16, 16, False),
            "scan, BIST_EN on 0 of 16 pins": (rows + held.replace("16 pins", "0 pins") + low, 16, 16,
                                              False),
            "scan, BIST_EN moved, PASS line": (rows + held.replace("0 moves", "3 moves") + low, 16, 16,
                                               False),
            "scan, no pin list": (rows + held + low, None, 16, False),
            "scan, no MEN summary": (rows + held, 16, 16, False),
            "scan, MEN high, PASS line": (rows + held + low.replace(" 0 violations (0 high",
                                                                    " 2 violations (2 high"),
                                          16, 16, False),
            "scan, MEN on 12 pins": (rows + held + low.replace("16 pins", "12 pins"), 16, 12, False),
            "scan, MEN without edges": (rows + held + low.replace("19968", "0"), 16, 16, False),
            "scan, no MEN pin list": (rows + held + low, 16, None, False),
        }
        for name, (log, pins, enables, should_pass) in scan_cases.items():
            out = pathlib.Path(folder) / name.replace(" ", "_").replace(",", "")
            out.mkdir()
            (out / "exit_status").write_text("0\n")
            (out / "sim.log").write_text(log + "scan_tb PASS\n")
            if pins is not None:
                (out / BIST_WATCH).write_text(f"localparam int BIST_EN_WATCHED = {pins};\n")
            if enables is not None:
                (out / ENABLE_WATCH).write_text(f"localparam int ENABLE_WATCHED = {enables};\n")
            try:
                with contextlib.redirect_stdout(io.StringIO()):
                    judge("scan_tb", out)
                passed = True
            except RunError:
                passed = False
            if passed != should_pass:
                wrong += 1
                print(f"self-test: '{name}' judged {'pass' if passed else 'fail'}")
        cases.update(scan_cases)

        missing = pathlib.Path(folder) / "none.v"
        try:
            read_netlist(missing)
            wrong += 1
            print("self-test: a missing netlist was accepted")
        except RunError:
            pass

        report = pathlib.Path(folder) / "chains.txt"
        report.write_text("0 20 0 a b\n1 twenty 0 a b\n")
        try:
            read_chains(report)
            wrong += 1
            print("self-test: a chain report with a bad line was accepted")
        except RunError:
            pass
    if wrong:
        raise RunError(f"self-test: {wrong} cases judged wrongly")
    print(f"self-test: {len(cases) + 2} cases judged as intended")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    reset = commands.add_parser("prepare-reset")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--out", required=True)
    reset.add_argument("--force-x", help="output to drive to X")

    mbist = commands.add_parser("prepare-mbist")
    mbist.add_argument("--netlist", required=True)
    mbist.add_argument("--out", required=True)
    mbist.add_argument("--fault", help="MACRO:ADDRESS:BIT:VALUE")
    mbist.add_argument("--expect-macro", type=int)
    mbist.add_argument("--cycle-limit", type=int)
    mbist.add_argument("--vcd", help="activity dump of the March run")
    mbist.add_argument("--vcd-start", type=int, help="clk_core cycles from busy to the dump")
    mbist.add_argument("--vcd-cycles", type=int, help="clk_core cycles dumped")

    scan = commands.add_parser("prepare-scan")
    scan.add_argument("--netlist", required=True)
    scan.add_argument("--out", required=True)
    scan.add_argument("--chains", required=True)
    scan.add_argument("--length-offset", help="CHAIN:DELTA")
    scan.add_argument("--random-seed", type=int, help="shift hashed random data")
    scan.add_argument("--vcd", help="activity dump of the last shifts")
    scan.add_argument("--no-srams", action="store_true",
                      help="netlist without SRAMs, so no BIST_EN or MEN pin to watch")

    verdict = commands.add_parser("judge")
    verdict.add_argument("bench")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--expect-fail", help="pattern of the bench's failure")

    commands.add_parser("self-test")

    args = parser.parse_args()
    try:
        if args.command == "prepare-reset":
            prepare_reset(args)
        elif args.command == "prepare-mbist":
            prepare_mbist(args)
        elif args.command == "prepare-scan":
            prepare_scan(args)
        elif args.command == "judge":
            judge(args.bench, args.out, args.expect_fail)
        else:
            self_test()
    except RunError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
