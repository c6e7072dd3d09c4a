#!/usr/bin/env python3
# ==============================================================================
# faultsim.py : stuck-at fault grading of the scan capture patterns
# ==============================================================================
"""Stuck-at fault grading of the scan capture patterns."""

import argparse
import collections
import multiprocessing
import os
import pathlib
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import circuit  # noqa: E402
import faults as faultlib  # noqa: E402
import protocol  # noqa: E402
from circuit import ModelError  # noqa: E402

SHOWN = 12

DF_RULES = """\
DF, found by the chain flush (every scan flop shifts both values through the
chain before the patterns), is given structurally to these pins only:
  shift path    both values on every pin from a scan-in pad through buffers,
                inverters and lockup latches to the SCD of the head flop, and
                from each scan flop Q to the next SCD (the Q pin included)
  scan output   both values on the cells from each chain tail to its stat pad
  clock         both values on the clock pins of scan flops, lockup latches
                and the clock gates in front of them, and on every clock tree
                pin between them and the clock pads
  scan enable   the value that holds a scan flop SCE pin, or the SCE pin of a
                clock gate in front of scan flops, at 0 in shift, back through
                every cell input that alone forces it under the protocol
                constants
  reset         the value that holds a scan flop or lockup latch RESET_B low,
                back through the same kind of cells
A clock gate SCE held at 0 leaves its flops to the functional GATE value in
shift, which the flush finds unless GATE is 1 in every shift; that is assumed.
A scan flop SCE held at 0 is missed by the flush where the flop's D equals its
SCD in every shift, which these rules do not check.
"""


# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

class Model:
    def __init__(self, netlist, chain_report, library=None):
        text = pathlib.Path(netlist).read_text(errors="replace")
        self.netlist = str(netlist)
        self.library = library or circuit.read_liberty(circuit.liberty_path())
        self.frame = circuit.Frame(text, self.library)
        self.scan = protocol.Scan(self.frame, text, chain_report)
        self.chunks = []

    def add_chunk(self, chunk_patterns, first_index):
        chunk = protocol.Chunk(self.frame, self.scan, chunk_patterns, first_index).run()
        self.chunks.append(chunk)
        return chunk


def check_reference(model, chunk, reference_dir, lines):
    plan, values = protocol.reference_values(model.scan, reference_dir, chunk.patterns)
    for pattern, planned in zip(chunk.patterns, plan["patterns"]):
        if pattern["domain"] != planned["domain"]:
            raise ModelError(f"{reference_dir}: pattern {planned['index']} captures {planned['domain']}, "
                             f"the set gives {pattern['domain']}")
        for chain, length in enumerate(model.scan.lengths):
            if protocol.load_of(planned, chain, length) != protocol.load_of(pattern, chain, length):
                raise ModelError(f"{reference_dir}: pattern {planned['index']} loads differ on chain {chain}")
    differences = protocol.compare(chunk, values)
    compared = sum(bin(high | low).count("1") for high, low in values.values())
    if differences:
        lines.append(f"fault-free check FAILED on chunk from pattern {chunk.first_index}: "
                     f"{len(differences)} flops differ from {reference_dir}")
        for number, wrong, want_high, got_high, got_low in differences[:SHOWN]:
            first = (wrong & -wrong).bit_length() - 1
            unknown = bin(wrong & ~(got_high | got_low)).count("1")
            lines.append(f"  {model.frame.instances[number].name}: {bin(wrong).count('1')} patterns "
                         f"({unknown} unknown here), first pattern {chunk.first_index + first}")
        return False, compared
    lines.append(f"fault-free check passed on chunk from pattern {chunk.first_index}: {compared} bits "
                 f"of {len(chunk.patterns)} patterns equal to {reference_dir}")
    return True, compared


# ------------------------------------------------------------------------------
# Grading
# ------------------------------------------------------------------------------

CONTEXT = {}


def simulate_batch(batch):
    frame = CONTEXT["frame"]
    fault_list = CONTEXT["faults"]
    simulator = CONTEXT["simulator"]
    chunks = CONTEXT["chunks"]
    results = []
    for fault in batch:
        net, uses = faultlib.injection(frame, fault_list, fault)
        value = fault & 1
        if net is None and uses is None:
            results.append((fault, [] if CONTEXT.get("all_patterns") else None,
                            faultlib.pin_reach(frame, fault_list, fault), False))
            continue
        reach = 0
        was_excited = False
        found = None
        masks = []
        for chunk in chunks:
            if net is not None:
                was_excited |= faultlib.excited(chunk.high, chunk.low, net, value, chunk.mask)
            else:
                was_excited |= any(faultlib.excited(chunk.high, chunk.low, node.inputs[position], value, chunk.mask)
                                   for node, position in uses)
            detected, seen = simulator.run(chunk.high, chunk.low, chunk.mask, net, uses, value)
            reach |= seen
            masks.append(detected)
            if detected and found is None:
                found = chunk.first_index + (detected & -detected).bit_length() - 1
                if not CONTEXT.get("all_patterns"):
                    break
        results.append((fault, masks if CONTEXT.get("all_patterns") else found, reach, was_excited))
    return results


def run_simulation(frame, fault_list, chunks, targets, threads):
    CONTEXT.update(frame=frame, faults=fault_list, chunks=chunks,
                   simulator=faultlib.Simulator(frame, CONTEXT["scan"]))
    batches = list(faultlib.grouped(targets, 200))
    results = []
    if threads > 1:
        with multiprocessing.get_context("fork").Pool(threads) as pool:
            for part in pool.imap(simulate_batch, batches, chunksize=1):
                results.extend(part)
    else:
        for batch in batches:
            results.extend(simulate_batch(batch))
    return sorted(results)


class Grade:
    """Class of every collapsed fault."""

    def __init__(self, model, threads, proofs=None):
        started = time.time()
        frame = model.frame
        self.model = model
        self.faults = faultlib.FaultList(frame, model.scan)
        self.constants = faultlib.protocol_constants(frame, model.scan, model.chunks)
        self.flush, self.flush_reasons = faultlib.flush_faults(frame, model.scan, self.faults, self.constants)
        self.observable = faultlib.observable_nets(frame, self.constants)
        self.classes = {}
        targets = []
        for representative in self.faults.representatives:
            members = self.faults.groups[representative]
            status = self.structural(members)
            if status:
                self.classes[representative] = status
            else:
                targets.append(representative)
        self.structural_time = time.time() - started
        CONTEXT["scan"] = model.scan
        started = time.time()
        untestable = [fault for fault, (status, _, _) in self.classes.items() if status == "UT"]
        for fault, found, reach, was_excited in run_simulation(frame, self.faults, model.chunks,
                                                               sorted(targets + untestable), threads):
            if fault in self.classes:
                if found is not None:
                    pin, value = self.faults.describe(fault)
                    raise ModelError(f"{pin} stuck-at-{value} is proven untestable "
                                     f"({self.classes[fault][1]}) but detected in pattern {found}")
                continue
            if found is not None:
                self.classes[fault] = ("DT", "", found)
                continue
            cause = faultlib.cause_of(reach)
            number, pin, _ = self.faults.sites[fault // 2]
            net = frame.net(frame.instances[number].pins[pin])
            if cause is None and net in frame.clock_nets:
                cause = "clock of macros, non-scan flops or the TAP only"
            if cause is None:
                cause = "excited, not propagated to a flop" if was_excited else "not excited in any pattern"
            self.classes[fault] = ("ND", cause, None)
        self.simulation_time = time.time() - started
        self.simulated = len(targets)
        self.proofs_applied = 0
        for (name, pin, value), (status, text) in (proofs or {}).items():
            site = self.faults.site_index.get((self.model.scan.instance.get(name), pin))
            if site is None:
                raise ModelError(f"proof for {name}/{pin}, which is no fault site of the netlist")
            fault = self.faults.find(self.faults.fault(site, value))
            if self.classes[fault][0] != "ND":
                continue
            self.classes[fault] = (status, text, None)
            self.proofs_applied += 1

    def structural(self, members):
        frame = self.model.frame
        for fault in members:
            if fault in self.flush:
                return ("DF", self.flush[fault], None)
        for fault in members:
            number, pin, direction = self.faults.sites[fault // 2]
            net = frame.net(frame.instances[number].pins[pin])
            if self.constants.get(net) == fault & 1:
                return ("UT", f"tied: net {frame.net_names[net]} is {fault & 1} by protocol constant "
                              f"propagation", None)
        for fault in members:
            number, pin, direction = self.faults.sites[fault // 2]
            net = frame.net(frame.instances[number].pins[pin])
            if net in frame.clock_nets:
                return None
            # Side values held by constants are independent of the fault only
            # where the faulted net is not a constant itself
            if direction == "output":
                if net in self.constants:
                    continue
                blocked = net not in self.observable
            else:
                uses = frame.input_pin_node.get((number, pin))
                if not uses or any(node.index in self.constants for node, _ in uses):
                    continue
                blocked = all(node.index not in self.observable
                              or not faultlib.sensitive(node, position, self.constants)
                              for node, position in uses)
            if blocked:
                return ("UT", "blocked: every path to a flop, macro pin or output passes a cell held "
                              "by protocol constants", None)
        return None

    def counts(self, weight):
        totals = collections.Counter()
        for fault, (status, _, _) in self.classes.items():
            totals[status] += weight(fault)
        return totals


def coverage(totals):
    everything = sum(totals.values())
    detected = totals["DT"] + totals["DF"]
    testable = everything - totals["UT"]
    return (100.0 * detected / testable if testable else 0.0,
            100.0 * detected / everything if everything else 0.0)


def write_outputs(out, model, grade, header_lines, check_lines):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    frame = model.frame
    fault_list = grade.faults
    collapsed = grade.counts(lambda fault: 1)
    uncollapsed = grade.counts(lambda fault: len(fault_list.groups[fault]))
    test_cov, fault_cov = coverage(collapsed)
    test_full, fault_full = coverage(uncollapsed)
    lines = list(header_lines)
    lines += ["", DF_RULES]
    lines += ["Fault-free check", "----------------"] + check_lines + [""]
    lines += ["Coverage", "--------",
              f"faults: {fault_list.count} uncollapsed, {len(fault_list.representatives)} collapsed",
              "",
              "class  collapsed  uncollapsed",
              *[f"{name:5s}  {collapsed[name]:9d}  {uncollapsed[name]:11d}" for name in ("DT", "DF", "UT", "ND")],
              "",
              f"test coverage  (DT+DF)/(all-UT): {test_cov:6.2f} % collapsed, {test_full:6.2f} % uncollapsed",
              f"fault coverage (DT+DF)/all:      {fault_cov:6.2f} % collapsed, {fault_full:6.2f} % uncollapsed",
              ""]
    units = collections.defaultdict(collections.Counter)
    cell_units = faultlib.cell_units(frame)
    for fault, (status, _, _) in grade.classes.items():
        number = fault_list.sites[fault // 2][0]
        units[cell_units[number]][status] += 1
    lines += ["Coverage by unit (collapsed)", "----------------------------",
              "unit                              DT      DF      UT      ND   test cov"]
    for unit in sorted(units):
        totals = units[unit]
        lines.append(f"{unit:30s}  {totals['DT']:6d}  {totals['DF']:6d}  {totals['UT']:6d}  {totals['ND']:6d}"
                     f"   {coverage(totals)[0]:6.2f} %")
    causes = collections.Counter(cause for status, cause, _ in grade.classes.values() if status == "ND")
    proofs = collections.Counter(cause.split(":")[0] for status, cause, _ in grade.classes.values()
                                 if status == "UT")
    flush = collections.Counter(cause for status, cause, _ in grade.classes.values() if status == "DF")
    lines += ["", "Not detected by cause (collapsed)", "---------------------------------"]
    lines += [f"{count:8d}  {cause}" for cause, count in causes.most_common()]
    lines += ["", "Untestable by proof (collapsed)", "-------------------------------"]
    lines += [f"{count:8d}  {cause}" for cause, count in proofs.most_common()]
    lines += ["", "Chain flush by rule (collapsed)", "-------------------------------"]
    lines += [f"{count:8d}  {cause}" for cause, count in flush.most_common()]
    (out / "report.txt").write_text("\n".join(lines) + "\n")

    with open(out / "faults.txt", "w") as handle:
        handle.write("# pin stuck class first_pattern cause_or_proof | equivalent pins\n")
        for fault in fault_list.representatives:
            status, cause, found = grade.classes[fault]
            pin, value = fault_list.describe(fault)
            others = [fault_list.describe(member) for member in fault_list.groups[fault] if member != fault]
            equivalent = " ".join(f"{name}/{stuck}" for name, stuck in others)
            handle.write(f"{pin} {value} {status} {'-' if found is None else found} "
                         f"{cause or '-'} | {equivalent}\n")
    return test_cov


def grade_command(args):
    started = time.time()
    model = Model(args.netlist, args.chains)
    check_lines = []
    passed = True
    base = protocol.patterns.read_pattern_set(args.patterns)
    chunk = model.add_chunk(base, 0)
    if not args.reference:
        raise ModelError("no reference run of the pattern set is given")
    ok, _ = check_reference(model, chunk, args.reference, check_lines)
    passed &= ok
    topup_chunks = []
    if args.topup:
        topup_chunks = protocol.topup_chunks(args.topup, model.scan.lengths)
        first = len(base)
        references = args.topup_reference or []
        for number, chunk_patterns in enumerate(topup_chunks):
            if chunk_patterns[0]["index"] != first:
                raise ModelError(f"{args.topup}: chunk {number + 1} starts at pattern "
                                 f"{chunk_patterns[0]['index']}, not {first}")
            chunk = model.add_chunk(chunk_patterns, first)
            if number < len(references):
                ok, _ = check_reference(model, chunk, references[number], check_lines)
                passed &= ok
            else:
                check_lines.append(f"chunk from pattern {first}: no reference run given, not checked")
            first += len(chunk_patterns)
    for chunk in model.chunks:
        if chunk.collisions:
            check_lines.append(f"chunk from pattern {chunk.first_index}: same-word reads and writes at "
                               f"{chunk.collisions[:3]}")
    print("\n".join(check_lines))
    if not passed:
        pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
        (pathlib.Path(args.out) / "report.txt").write_text("\n".join(check_lines) + "\n")
        print("FAIL fault-free check", file=sys.stderr)
        return 1
    proofs = read_proofs(args.proofs) if args.proofs else {}
    grade = Grade(model, args.threads, proofs)
    total_patterns = sum(chunk.count for chunk in model.chunks)
    header = ["Stuck-at fault grade", "====================", "",
              f"netlist       {model.netlist}",
              f"chain report  {args.chains}",
              f"patterns      {args.patterns} ({len(base)} patterns, chunk 0)",
              f"top-up        {args.topup or 'none'}"
              + (f" ({len(topup_chunks)} chunks, {total_patterns - len(base)} patterns)" if args.topup else ""),
              f"proofs        {args.proofs or 'none'}",
              "chunk rule    each chunk runs after its own MBIST step, so the macro model starts from the MBIST "
              "state (every word 0 but the twiddle tables, every read output 0) and the TAP from trst_n",
              f"threads       {args.threads}",
              f"cells         {len(model.frame.instances)} instances, {len(model.frame.nodes)} frame nodes",
              "model         one capture frame a pattern, three-valued and bit-parallel over the patterns of "
              "a chunk; a fault is followed to the scan flops it changes; macro input pins, primary outputs, "
              "the TAP flops and the synchronizer first stages are not observed, and no fault is followed "
              "into the macro arrays or into later patterns; a clk_adc capture pulses clk_core six times, "
              "which is modelled as one edge, so a fault that opens the held domain counts as one capture; "
              "the shift-time effect of a fault on the synchronizer stages is not modelled"]
    elapsed = time.time() - started
    header += [f"run time      {elapsed:.0f} s ({grade.structural_time:.0f} s structural classes, "
               f"{grade.simulation_time:.0f} s simulation of {grade.simulated} faults)"]
    test_cov = write_outputs(args.out, model, grade, header, check_lines)
    print(f"test coverage {test_cov:.2f} % (collapsed), report in {args.out}/report.txt")
    if args.min_coverage is not None and test_cov < args.min_coverage:
        print(f"FAIL test coverage {test_cov:.2f} % below {args.min_coverage} %", file=sys.stderr)
        return 1
    return 0


# Lines 'INSTANCE/PIN VALUE UT PROOF' and 'INSTANCE/PIN VALUE ND CAUSE' of the
# test generator
def read_proofs(path):
    proofs = {}
    path = pathlib.Path(path)
    if not path.is_file():
        raise ModelError(f"proof file {path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(" ", 3)
        if len(fields) != 4 or fields[1] not in ("0", "1") or fields[2] not in ("UT", "ND") or "/" not in fields[0]:
            raise ModelError(f"{path}:{number}: line '{line}' not understood")
        name, _, pin = fields[0].rpartition("/")
        proofs[(name, pin, int(fields[1]))] = (fields[2], fields[3])
    return proofs


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    grade = commands.add_parser("grade")
    grade.add_argument("--netlist", required=True)
    grade.add_argument("--chains", required=True)
    grade.add_argument("--patterns", required=True)
    grade.add_argument("--reference", required=True, help="reference run folder of the pattern set")
    grade.add_argument("--topup", help="top-up set with explicit loads")
    grade.add_argument("--topup-reference", nargs="*", help="reference run folder of each top-up chunk")
    grade.add_argument("--proofs", help="untestability proofs of the test generator")
    grade.add_argument("--threads", type=int, default=8)
    grade.add_argument("--out", required=True)
    grade.add_argument("--min-coverage", type=float)
    commands.add_parser("selftest")
    args = parser.parse_args()
    try:
        if args.command == "grade":
            status = grade_command(args)
        else:
            import selftest
            status = selftest.run()
    except (ModelError, protocol.netsim.RunError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    os.environ.setdefault("OMP_NUM_THREADS", "1")
    main()
