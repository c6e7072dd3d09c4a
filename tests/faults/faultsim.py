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
import re
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import circuit  # noqa: E402
import faults as faultlib  # noqa: E402
import protocol  # noqa: E402
from circuit import PAD_INPUT, ModelError  # noqa: E402

SHOWN = 12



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


# The shift frame's stat at every compared strobe of the unloads of patterns
# 0 and 1 against the reference run
def check_shift_frame(model, shift, reference_dir, lines):
    plan = protocol.patterns.read_plan(reference_dir)
    phases = protocol.patterns.read_unload(reference_dir, plan)
    compared = wrong = 0
    for port, chain in shift.stat.items():
        for phase in range(min(2, model.chunks[0].count)):
            for strobe in range(model.scan.lengths[chain]):
                seen = phases[phase + 1][strobe][chain]
                if seen not in "01":
                    continue
                bit = phase * shift.cycles + strobe
                got = protocol.bit_of(shift.high[port], shift.low[port], bit)
                compared += 1
                if got != int(seen):
                    wrong += 1
    if wrong or not compared:
        lines.append(f"shift frame check FAILED: {wrong} of {compared} stat strobes of the unloads of patterns "
                     f"0 and 1 differ from {reference_dir}")
        return False
    lines.append(f"shift frame check passed: {compared} stat strobes of the unloads of patterns 0 and 1 equal "
                 f"to {reference_dir}")
    return True


# Every macro's read outputs, recomputed by the faulty-machine model from the
# good pin values, against the good model
def check_macro_model(model, lines):
    for chunk in model.chunks:
        def value_of(index, chunk=chunk):
            return chunk.high[index], chunk.low[index]
        for macro in chunk.macros:
            for index, word in protocol.faulty_macro_outputs(chunk, macro, value_of).items():
                if word != chunk.macro_outputs[index]:
                    lines.append(f"macro model check FAILED: {macro.name} read outputs differ from the good "
                                 f"model in the chunk from pattern {chunk.first_index}")
                    return False
    lines.append(f"macro model check passed: the faulty-machine macro model gives the good read outputs in "
                 f"{len(model.chunks)} chunks")
    return True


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


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Pads that hold one value in every shift and capture; the other data pads
# are free, whatever the bench happens to drive
HELD_PADS = ("rst_n", "trst_n", "test_mode")

# BIST-port pins whose stuck-at faults March C- finds with certainty, as the
# pin pattern and the stuck values
MBIST_PINS = [
    (re.compile(r"^[AB]_BIST_DIN\[\d+\]$"), (0, 1)),
    (re.compile(r"^[AB]_BIST_ADDR\[\d+\]$"), (0, 1)),
    (re.compile(r"^[AB]_BIST_WEN$"), (0, 1)),
    (re.compile(r"^[AB]_BIST_CLK$"), (0, 1)),
    (re.compile(r"^[AB]_DOUT\[\d+\]$"), (0, 1)),
    (re.compile(r"^[AB]_BIST_MEN$"), (0,)),
    (re.compile(r"^[AB]_BIST_EN$"), (0,)),
]

RULES = """\
DM    a stuck-at on a macro's BIST data in, address, write enable or clock,
      or its data out, either value, or on BIST_MEN or BIST_EN at 0. March
      C- writes and reads both values of every bit at every address, so each
      of these fails the MBIST_STATUS compare before the patterns. Also a TAP
      fault whose tdo differs, both values known, in the MBIST_STATUS read.
      BIST_MEN and BIST_EN at 1 are not claimed, since March C- drives both
      to 1 itself.
DF    a known difference at stat in the unloads of patterns 0 and 1 of chunk
      0, from a simulation of every shift edge of both unloads (scan_en 1,
      the chain contents of each edge, synchronizer stages and macro
      outputs unknown): at the first edge where the fault changes any scan
      flop, a flop takes a known wrong value whose bit reaches stat within
      the unload through flops and a stat path that the fault never changes,
      or stat differs at an earlier strobe. A clock fault is DF where it
      stops a scan flop or holds a lockup latch opaque (GATE_N at 1).
DR    a TAP fault whose tdo differs, both values known, in a SCAN_CFG
      read-back; the pattern given is the one captured after that read-back.
DT    a known difference in a scan flop at the capture of the pattern given,
      with the faulty machine's TAP, synchronizer first stages (from their D
      at the last shift edge), macro arrays and read outputs followed from
      the start of the chunk, and no change at the last shift edge of this or
      an earlier pattern of the chunk.
UT    tied by held pads (rst_n, trst_n, test_mode), tie cells or TAP flops
      that keep one value in every TAP step; blocked by such values; SCE of
      a flop whose D and SCD are one net; or a proof of the test generator
      whose cone reaches no macro pin, output pad, TAP flop, synchronizer
      first stage or clock gate enable, has no side input from a free pad,
      and whose fault changes no shift and no TAP state.
"""


def mbist_rule(pin, value, rules=None):
    return any(pattern.match(pin) and value in values for pattern, values in rules or MBIST_PINS)


def mbist_pin(frame, number, pin, value):
    return bool(circuit.macro_shape(frame.instances[number].cell)) and mbist_rule(pin, value)


# Collapsing rule of each cell type used: input stuck value equivalent to
# output stuck value, from the cell's truth table
def collapse_table(frame):
    rows = {}
    for instance in frame.instances:
        cell = frame.library.get(instance.cell)
        if cell is None or cell.kind != "comb" or len(cell.outputs) != 1 or not cell.inputs:
            continue
        base = re.sub(r"_\d+$", "", cell.name)
        if base in rows:
            continue
        out_pin, expression = next(iter(cell.outputs.items()))
        names = circuit.variables(expression)
        table = circuit.truth_table(expression, names)
        rules = []
        for position, name in enumerate(names):
            for value in (0, 1):
                results = {table[row] for row in range(len(table)) if (row >> position) & 1 == value}
                if len(results) == 1:
                    rules.append(f"{name}/{value}={out_pin}/{results.pop()}")
        rows[base] = " ".join(rules) or "none"
    return rows


# ------------------------------------------------------------------------------
# Grade
# ------------------------------------------------------------------------------

class Grade:
    """Class of every collapsed fault."""

    def __init__(self, model, threads, proofs=None):
        started = time.time()
        frame = model.frame
        self.model = model
        self.faults = faultlib.FaultList(frame, model.scan)
        self.simulator = faultlib.Simulator(frame, model.scan)
        self.clock_below = faultlib.clock_sinks(frame)
        self.tap_faults, tap_visited = self.simulate_tap()
        self.constants = faultlib.protocol_constants(frame, model.scan, model.chunks, pads=HELD_PADS,
                                                     extra_states=tap_visited)
        self.observable = faultlib.observable_nets(frame, self.constants)
        self.shift = faultlib.ShiftFrame(frame, model.scan, model.chunks[0])
        self.free_nets = self.free_pad_cone()
        self.scan_in_paths = self.chain_link_sites()
        self.classes = {}
        structural = {}
        for representative in self.faults.representatives:
            status = self.structural(self.faults.groups[representative])
            if status:
                structural[representative] = status
        self.structural_time = time.time() - started

        started = time.time()
        self.proofs_read = proofs or {}
        for (name, pin, value) in self.proofs_read:
            if self.faults.site_index.get((model.scan.instance.get(name), pin)) is None:
                raise ModelError(f"proof for {name}/{pin}, which is no fault site of the netlist")
        for chunk in model.chunks:
            chunk.held = {}
            for gate in frame.gates:
                other = "adc" if frame.gate_clock[gate] == "clk_core" else "core"
                if chunk.domain_masks[other]:
                    chunk.held[frame.gate_capture[gate]] = chunk.domain_masks[other]
        CONTEXT.update(frame=frame, faults=self.faults, chunks=model.chunks, simulator=self.simulator,
                       scan=model.scan, grade=self,
                       latch_nodes={frame.net(frame.instances[number].pins["Q"]) for number in frame.latches},
                       next_owner={index: number for number, index in frame.next_node.items()})
        targets = [fault for fault in self.faults.representatives
                   if fault not in structural or structural[fault][0] == "UT"]
        results = {}
        batches = list(faultlib.grouped(targets, 100))
        if threads > 1:
            with multiprocessing.get_context("fork").Pool(threads) as pool:
                for part in pool.imap_unordered(grade_batch, batches, chunksize=1):
                    results.update(part)
        else:
            for batch in batches:
                results.update(grade_batch(batch))
        self.flags = {}
        for fault in self.faults.representatives:
            if fault in structural and structural[fault][0] != "UT":
                self.classes[fault] = structural[fault]
                continue
            status, flags = results[fault]
            self.flags[fault] = flags
            if fault in structural:
                if status[0] in ("DT", "DF", "DR", "DM"):
                    pin, value = self.faults.describe(fault)
                    raise ModelError(f"{pin} stuck-at-{value} is proven untestable ({structural[fault][1]}) "
                                     f"but graded {status[0]} ({status[1] or status[2]})")
                if flags["disturbs"]:
                    self.classes[fault] = ("ND", f"proof refused: {flags['disturbs']}", None)
                    continue
                self.classes[fault] = structural[fault]
                continue
            self.classes[fault] = status
        self.simulation_time = time.time() - started
        self.simulated = len(targets)
        self.proofs_applied = 0
        self.proofs_refused = collections.Counter()
        for (name, pin, value), (status, text) in self.proofs_read.items():
            site = self.faults.site_index.get((model.scan.instance.get(name), pin))
            fault = self.faults.find(self.faults.fault(site, value))
            self.accept_proof(fault, status, text)

    # ------------------------------------------------------------------
    # TAP of every fault in its cone

    def simulate_tap(self):
        frame = self.model.frame
        taps = protocol.TapSet(frame)
        entries = {}
        tck_nets = {net for net, (clock, _, _) in frame.clock_nets.items() if clock == "tck"}
        for fault in self.faults.representatives:
            number, pin, direction = self.faults.sites[fault // 2]
            value = fault & 1
            instance = frame.instances[number]
            net = frame.net(instance.pins[pin])
            entry = None
            if number == taps.tdo_pad:
                entry = taps.add("enable", value) if pin == "c2p_en" else taps.add("pad", value) \
                    if pin == "pad" else taps.add("net", value, net)
            elif number in taps.flop_set:
                cell = frame.library[instance.cell]
                if pin == cell.clock:
                    entry = taps.add("stop", value, [number])
                elif direction == "output":
                    entry = taps.add("net", value, net)
                else:
                    entry = taps.add("flop", value, number, pin)
            elif net in tck_nets:
                held, _, _ = faultlib.clock_fault_site(frame, number, pin, value)
                sinks = self.clock_below.get(held, ()) if held is not None else ()
                stopped = [sink for sink, _, _, _ in sinks if sink in taps.flop_set]
                if stopped:
                    entry = taps.add("stop", value, stopped)
            elif direction == "output" and net in taps.nets:
                entry = taps.add("net", value, net)
            elif direction == "input":
                uses = [(node, position) for node, position in frame.input_pin_node.get((number, pin), ())
                        if node.index in taps.nets]
                if uses:
                    entry = len(taps.entries) + 1
                    for node, position in uses:
                        taps.add("pin", value, node.index, position)
                        taps.entries.pop()
                    taps.entries.append(("pin", value, uses))
            if entry:
                entries[fault] = entry
        self.tap_set = taps
        mbist_failed, visited_raw = taps.mbist_step()
        visited = [{number: protocol.bit_of(one, zero, 0) for number, (one, zero) in state.items()}
                   for state in visited_raw]
        self.tap_chunks = []
        for chunk in self.model.chunks:
            captures, shifts, failed_at = taps.chunk([pattern["domain"] for pattern in chunk.patterns])
            for index, state in enumerate(captures):
                for number, (one, zero) in state.items():
                    if protocol.bit_of(one, zero, 0) != chunk.tap_values[number][index]:
                        raise ModelError(f"TAP model: {frame.instances[number].name} differs from the good "
                                         f"TAP at pattern {chunk.first_index + index}")
            self.tap_chunks.append((self.tap_words(captures, chunk.count), self.tap_words(shifts, chunk.count),
                                    failed_at))
        self.tap_mbist = mbist_failed
        return entries, visited

    # Capture and shift sources of the TAP flops of one faulty machine
    def tap_sources(self, fault, chunk_number):
        entry = self.tap_faults.get(fault)
        if entry is None:
            return {}, {}, None
        captures, shifts, failed_at = self.tap_chunks[chunk_number]
        return captures.get(entry, {}), shifts.get(entry, {}), failed_at.get(entry)

    # TAP flop words of the machines that differ from the good one, by entry
    def tap_words(self, states, count):
        frame = self.model.frame
        everything = self.tap_set.all
        found = collections.defaultdict(dict)
        for number in self.tap_set.flops:
            net = frame.net(frame.instances[number].pins["Q"])
            differing = 0
            for state in states:
                one, zero = state[number]
                good_one = -(one & 1) & everything
                good_zero = -(zero & 1) & everything
                differing |= ((one ^ good_one) | (zero ^ good_zero)) & ~1
            while differing:
                entry = lowest(differing)
                differing &= differing - 1
                one = zero = 0
                for index, state in enumerate(states):
                    bit_one, bit_zero = state[number]
                    one |= (bit_one >> entry & 1) << index
                    zero |= (bit_zero >> entry & 1) << index
                found[entry][net] = (one, zero)
        return found

    # Pins on each link of a chain, from the scan-in pad or the Q of the flop
    # before to the SCD of the flop at a position, with the inversion from
    # the pin to SCD. A fault there loads the chain from that position on
    # with one value, and every bit unloaded through it shows that value.
    def chain_link_sites(self):
        frame = self.model.frame
        scan = self.model.scan
        scan_flops = set(scan.places)
        sites = {}
        for chain in range(len(scan.lengths)):
            for position, flop in enumerate(scan.flop_at[chain]):
                net = frame.net(frame.instances[flop].pins["SCD"])
                path = [(flop, "SCD", 0)]
                flips = 0
                while True:
                    driver = frame.drivers.get(net)
                    if driver is None or driver[0] is None:
                        break
                    number, out_pin = driver
                    instance = frame.instances[number]
                    path.append((number, out_pin, flips))
                    if instance.cell == PAD_INPUT:
                        path.append((number, "pad", flips))
                        break
                    if number in scan_flops:
                        break
                    if number in frame.latches:
                        step = ("D", "Q", 0)
                    else:
                        step = faultlib.pass_through(frame, number)
                    if step is None:
                        break
                    flips ^= step[2]
                    path.append((number, step[0], flips))
                    net = frame.net(instance.pins[step[0]])
                for number, pin, flips in path:
                    sites.setdefault((number, pin), (chain, position, flips))
        return sites

    def load_fault(self, fault):
        for member in self.faults.groups.get(fault, [fault]):
            number, pin, _ = self.faults.sites[member // 2]
            place = self.scan_in_paths.get((number, pin))
            if place:
                return place[0], place[1], (member & 1) ^ place[2]
        return None

    # ------------------------------------------------------------------
    # Structural classes

    def free_pad_cone(self):
        frame = self.model.frame
        start = [frame.net_index[name] for name in protocol.CAPTURE_PADS
                 if name not in HELD_PADS + ("scan_en", "tms", "tdi") and name in frame.net_index]
        seen = set(start)
        stack = list(start)
        while stack:
            net = stack.pop()
            for node in frame.fanout.get(net, ()):
                if node.index not in seen:
                    seen.add(node.index)
                    stack.append(node.index)
        return seen

    def structural(self, members):
        frame = self.model.frame
        scan_flops = set(self.model.scan.places)
        latches = set(frame.latches)
        for fault in members:
            number, pin, _ = self.faults.sites[fault // 2]
            if mbist_pin(frame, number, pin, fault & 1):
                return ("DM", "MBIST March C- on a BIST-port pin", None)
        for fault in members:
            number, pin, _ = self.faults.sites[fault // 2]
            net = frame.net(frame.instances[number].pins[pin])
            if net in frame.clock_nets or (number, pin) in frame.sink_clock:
                reason = faultlib.clock_flush(frame, self.clock_below, scan_flops, latches, number, pin, fault & 1)
                if reason:
                    return ("DF", reason, None)
        for fault in members:
            number, pin, _ = self.faults.sites[fault // 2]
            instance = frame.instances[number]
            if number in scan_flops and pin == "SCE" and instance.pins.get("D") == instance.pins.get("SCD"):
                return ("UT", "redundant: D and SCD on one net", None)
        if any(fault in self.tap_faults for fault in members):
            return None
        for fault in members:
            number, pin, direction = self.faults.sites[fault // 2]
            net = frame.net(frame.instances[number].pins[pin])
            if self.constants.get(net) == fault & 1:
                return ("UT", f"tied: net {frame.net_names[net]} is {fault & 1} by held values", None)
        for fault in members:
            number, pin, direction = self.faults.sites[fault // 2]
            net = frame.net(frame.instances[number].pins[pin])
            if net in frame.clock_nets:
                return None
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
                              "by held values", None)
        return None

    # ------------------------------------------------------------------
    # Proofs of the test generator

    def proof_model_gap(self, fault):
        frame = self.model.frame
        if fault in self.tap_faults:
            return "TAP fault"
        flags = self.flags.get(fault)
        if flags and flags["disturbs"]:
            return flags["disturbs"]
        net, uses = faultlib.injection(frame, self.faults, fault)
        if net is None and uses is None:
            return "pin outside the capture frame"
        start = [net] if net is not None else []
        if net is not None and net in self.free_nets:
            return "depends on a free pad"
        cone = set()
        stack = list(start) + [node.index for node, _ in uses or ()]
        for node, _ in uses or ():
            if any(source in self.free_nets for source in node.inputs):
                return "side input from a free pad"
        while stack:
            index = stack.pop()
            if index in cone:
                continue
            cone.add(index)
            reach = self.simulator.reach.get(index, 0)
            if reach & (faultlib.REACH_MACRO | faultlib.REACH_OUTPUT | faultlib.REACH_TAP):
                return "cone reaches a macro pin, output pad or TAP flop"
            if index in self.simulator.sync_next:
                return "cone reaches a synchronizer first stage"
            node = frame.node_of_net.get(index)
            if node is not None and node.kind in ("enable", "capture"):
                return "cone reaches a clock gate enable"
            if index in self.simulator.scan_next:
                continue
            for user in frame.fanout.get(index, ()):
                if user.index not in cone:
                    if any(source in self.free_nets for source in user.inputs if source not in cone):
                        return "side input from a free pad"
                    stack.append(user.index)
        return None

    def accept_proof(self, fault, status, text):
        if self.classes[fault][0] != "ND":
            return False
        if status == "UT":
            gap = self.proof_model_gap(fault)
            if gap:
                self.proofs_refused[gap] += 1
                self.classes[fault] = ("ND", f"proof refused: {gap}", None)
                return False
        self.classes[fault] = (status, text, None)
        self.proofs_applied += 1
        return True

    def counts(self, weight):
        totals = collections.Counter()
        for fault, (status, _, _) in self.classes.items():
            totals[status] += weight(fault)
        return totals


# ------------------------------------------------------------------------------
# One fault through the test program
# ------------------------------------------------------------------------------

def grade_batch(batch):
    return {fault: grade_fault(fault) for fault in batch}


def lowest(mask):
    return (mask & -mask).bit_length() - 1


def grade_fault(fault):
    frame = CONTEXT["frame"]
    fault_list = CONTEXT["faults"]
    simulator = CONTEXT["simulator"]
    grade = CONTEXT["grade"]
    propagate = faultlib.propagate
    net, uses = faultlib.injection(frame, fault_list, fault)
    value = fault & 1
    flags = {"disturbs": None}
    tapped = fault in grade.tap_faults
    tap_differs = False
    if tapped:
        entry = grade.tap_faults[fault]
        if grade.tap_mbist >> entry & 1:
            return ("DM", "tdo differs in the MBIST_STATUS read", None), flags
        for chunk_number in range(len(CONTEXT["chunks"])):
            captures, shifts, failed = grade.tap_sources(fault, chunk_number)
            if captures or shifts or failed is not None:
                tap_differs = True
                break
    if tap_differs:
        flags["disturbs"] = "changes the TAP"
    if net is None and uses is None and not tap_differs:
        cause = faultlib.cause_of(faultlib.pin_reach(frame, fault_list, fault)) \
            or "clock of macros, non-scan flops or the TAP only"
        return ("ND", cause, None), flags

    # A fault on a scan-in path loads its chain with one value, so the loads
    # are replaced rather than the shift screened
    loaded = grade.load_fault(fault)

    # Unloads of patterns 0 and 1
    shift_frame = grade.shift
    chunk_zero_limit = None
    if (net is not None or uses) and loaded is None:
        _, _, faulty_high, faulty_low, _ = propagate(simulator, shift_frame.high, shift_frame.low,
                                                     shift_frame.mask, net, uses, value)
        reason, first = shift_frame.detects(faulty_high, faulty_low)
        if reason and not tap_differs:
            return ("DF", reason, None), flags
        # The shift of the other loads is not simulated, so a fault that
        # changes these two unloads gets no capture credit anywhere
        if first:
            chunk_zero_limit = 0
            flags["disturbs"] = "changes the shift"

    reach = 0
    was_excited = False
    shift_seen = False
    opened_seen = False
    for chunk_number, chunk in enumerate(CONTEXT["chunks"]):
        capture_sources, shift_sources, failed = grade.tap_sources(fault, chunk_number) if tapped \
            else ({}, {}, None)
        if net is not None:
            was_excited |= faultlib.excited(chunk.high, chunk.low, net, value, chunk.mask)
        elif uses:
            was_excited |= any(faultlib.excited(chunk.high, chunk.low, node.inputs[position], value, chunk.mask)
                               for node, position in uses)

        load_nodes = set()
        unloaded = 0
        if loaded is not None:
            chain, start, scd = loaded
            parities = CONTEXT["scan"].parities[chain]
            shift_sources = dict(shift_sources)
            capture_sources = dict(capture_sources)
            for position, number in enumerate(CONTEXT["scan"].flop_at[chain]):
                stored = scd ^ parities[start] ^ parities[position]
                node = frame.next_node[number]
                load_nodes.add(node)
                if position < start:
                    good_one, good_zero = chunk.high[node], chunk.low[node]
                    unloaded |= good_zero if stored else good_one
                    continue
                word = (chunk.mask, 0) if stored else (0, chunk.mask)
                q_net = frame.net(frame.instances[number].pins["Q"])
                shift_sources[q_net] = capture_sources[q_net] = word
            # A known bit through the faulty link in the first pattern is
            # found before any capture could matter
            if unloaded & 1:
                return ("DT", "", chunk.first_index), flags

        # Last shift edge: changed scan flops and the first stages' samples
        _, _, faulty_high, faulty_low, _ = propagate(simulator, chunk.shift_high, chunk.shift_low, chunk.mask,
                                                     net, uses, value, shift_sources)
        invalid = 0
        sync_sources = dict(capture_sources)
        for index in faulty_high:
            if index in load_nodes:
                continue
            if index in simulator.scan_next or index in CONTEXT["latch_nodes"]:
                invalid |= faultlib.changed(chunk.shift_high, chunk.shift_low, faulty_high, faulty_low, index,
                                            chunk.mask)
            elif index in simulator.sync_next:
                number = CONTEXT["next_owner"][index]
                sync_sources[frame.net(frame.instances[number].pins["Q"])] = (faulty_high[index],
                                                                              faulty_low[index])
        if chunk_zero_limit is not None:
            invalid |= chunk.mask
        if invalid:
            shift_seen = True
            flags["disturbs"] = flags["disturbs"] or "changes the shift"

        # Capture, then again with the macro outputs of the faulty machine
        detected, seen, faulty_high, faulty_low, opened = propagate(
            simulator, chunk.high, chunk.low, chunk.mask, net, uses, value, sync_sources, chunk.held)
        touched = set()
        for index in faulty_high:
            touched |= chunk.macro_of_net.get(index, set())
        if touched:
            def value_of(index, high=faulty_high, low=faulty_low, chunk=chunk):
                return (high[index], low[index]) if index in high else (chunk.high[index], chunk.low[index])
            outputs = {}
            for macro in chunk.macros:
                if macro.name in touched:
                    for index, word in protocol.faulty_macro_outputs(chunk, macro, value_of).items():
                        if word != (chunk.high[index], chunk.low[index]):
                            outputs[index] = word
            if outputs:
                sync_sources.update(outputs)
                detected, more, _, _, opened_again = propagate(
                    simulator, chunk.high, chunk.low, chunk.mask, net, uses, value, sync_sources, chunk.held)
                seen |= more
                opened |= opened_again
        if opened:
            opened_seen = True
            flags["disturbs"] = flags["disturbs"] or "opens a held clock domain"
        reach |= seen
        if loaded is not None:
            chain, start, _ = loaded
            upstream = {frame.next_node[number] for number in CONTEXT["scan"].flop_at[chain][:start]}
            detected = 0
            for index in faulty_high:
                if index in simulator.scan_next and index not in upstream:
                    detected |= (chunk.high[index] & faulty_low[index]) | (chunk.low[index] & faulty_high[index])
            detected |= unloaded
        if invalid:
            detected &= (1 << lowest(invalid)) - 1
        if failed is not None and not (detected & ((1 << failed) - 1)):
            return ("DR", "tdo differs in a SCAN_CFG read-back", chunk.first_index + failed), flags
        if detected:
            return ("DT", "", chunk.first_index + lowest(detected)), flags

    cause = None
    if shift_seen:
        cause = "changes the shift, responses not followed"
    elif opened_seen:
        cause = "opens a held clock domain, six pulses not followed"
    elif tap_differs:
        cause = "changes the TAP, no difference seen"
    if cause is None:
        cause = faultlib.cause_of(reach)
    if cause is None and net is not None and net in frame.clock_nets:
        cause = "clock of macros, non-scan flops or the TAP only"
    if cause is None:
        cause = "excited, not propagated to a flop" if was_excited else "not excited in any pattern"
    return ("ND", cause, None), flags


CLASSES = ("DT", "DF", "DR", "DM", "UT", "ND")
DETECTED = ("DT", "DF", "DR", "DM")


def coverage(totals):
    everything = sum(totals.values())
    detected = sum(totals[name] for name in DETECTED)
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
    lines += ["", RULES]
    lines += ["Fault-free check", "----------------"] + check_lines + [""]
    lines += ["Coverage", "--------",
              f"faults: {fault_list.count} uncollapsed, {len(fault_list.representatives)} collapsed",
              "",
              "class  collapsed  uncollapsed",
              *[f"{name:5s}  {collapsed[name]:9d}  {uncollapsed[name]:11d}" for name in CLASSES],
              "",
              f"test coverage  (DT+DF+DR+DM)/(all-UT): {test_cov:6.2f} % collapsed, {test_full:6.2f} % uncollapsed",
              f"fault coverage (DT+DF+DR+DM)/all:      {fault_cov:6.2f} % collapsed, {fault_full:6.2f} % uncollapsed",
              ""]
    units = collections.defaultdict(collections.Counter)
    cell_units = faultlib.cell_units(frame)
    for fault, (status, _, _) in grade.classes.items():
        number = fault_list.sites[fault // 2][0]
        units[cell_units[number]][status] += 1
    lines += ["Coverage by unit (collapsed)", "----------------------------",
              "unit                              " + "  ".join(f"{name:>6s}" for name in CLASSES) + "   test cov"]
    for unit in sorted(units):
        totals = units[unit]
        lines.append(f"{unit:30s}  " + "  ".join(f"{totals[name]:6d}" for name in CLASSES)
                     + f"   {coverage(totals)[0]:6.2f} %")
    causes = collections.Counter(cause for status, cause, _ in grade.classes.values() if status == "ND")
    proofs = collections.Counter(cause.split(":")[0] for status, cause, _ in grade.classes.values()
                                 if status == "UT")
    flush = collections.Counter((status, cause) for status, cause, _ in grade.classes.values()
                                if status in ("DF", "DR", "DM"))
    lines += ["", "Not detected by cause (collapsed)", "---------------------------------"]
    lines += [f"{count:8d}  {cause}" for cause, count in causes.most_common()]
    lines += ["", "Untestable by proof (collapsed)", "-------------------------------"]
    lines += [f"{count:8d}  {cause}" for cause, count in proofs.most_common()]
    lines += ["", "Detected in shift, at a read-back or by MBIST, by rule (collapsed)",
              "------------------------------------------------------------------"]
    lines += [f"{count:8d}  {status} {cause}" for (status, cause), count in flush.most_common()]
    lines += ["", "Proofs of the test generator", "----------------------------",
              f"{grade.proofs_applied:8d}  applied",
              *[f"{count:8d}  refused: {gap}" for gap, count in grade.proofs_refused.most_common()]]
    lines += ["", "Collapsing rules by cell type (input/value=output/value)",
              "--------------------------------------------------------"]
    lines += [f"{cell:24s}  {rules}" for cell, rules in sorted(collapse_table(frame).items())]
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
    library = None
    if args.plant_cell:
        library = circuit.read_liberty(circuit.liberty_path())
        cell = library.get(args.plant_cell)
        if cell is None or cell.kind != "comb" or len(cell.outputs) != 1:
            raise ModelError(f"--plant-cell {args.plant_cell}: no single-output combinational cell")
        pin, expression = next(iter(cell.outputs.items()))
        cell.outputs[pin] = ("not", expression)
        print(f"planted: {args.plant_cell} output {pin} inverted, the fault-free check must fail")
    model = Model(args.netlist, args.chains, library=library)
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
    if args.plant_cell:
        print(f"planted {args.plant_cell}: fault-free check {'passed' if passed else 'FAILED'}, "
              f"grading goes on for the injection check")
        check_lines.append(f"planted {args.plant_cell} (output inverted): this grade is wrong on purpose")
        passed = True
    if not passed:
        pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
        (pathlib.Path(args.out) / "report.txt").write_text("\n".join(check_lines) + "\n")
        print("FAIL fault-free check", file=sys.stderr)
        return 1
    proofs = read_proofs(args.proofs) if args.proofs else {}
    grade = Grade(model, args.threads, proofs)
    model_lines = []
    sound = check_shift_frame(model, grade.shift, args.reference, model_lines)
    sound &= check_macro_model(model, model_lines)
    print("\n".join(model_lines))
    check_lines += model_lines
    if not sound and not args.plant_cell:
        pathlib.Path(args.out).mkdir(parents=True, exist_ok=True)
        (pathlib.Path(args.out) / "report.txt").write_text("\n".join(check_lines) + "\n")
        print("FAIL model check", file=sys.stderr)
        return 1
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
              "a chunk; each faulty machine has its own TAP (MBIST step, trst_n, SCAN_CFG writes and "
              "read-backs), synchronizer first stages from its own D at the last shift edge, and macro arrays "
              "and read outputs followed through the chunk; the unloads of patterns 0 and 1 are simulated edge "
              "by edge for DF; a fault that opens the held domain leaves the flops behind it unknown"]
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
    grade.add_argument("--plant-cell", help="grade with this cell's output inverted, for the injection check")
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
