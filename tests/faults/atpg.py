#!/usr/bin/env python3
# ==============================================================================
# atpg.py : SAT test generation of the top-up capture patterns
# ==============================================================================
"""SAT test generation of the top-up capture patterns."""

import argparse
import collections
import pathlib
import random
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import faults as faultlib  # noqa: E402
import faultsim  # noqa: E402
import protocol  # noqa: E402
from circuit import ModelError, macro_pin_kind  # noqa: E402

try:
    import pysat
    from pysat.solvers import Minisat22 as SatSolver
except ImportError:
    pysat = None

SOLVER = "MiniSat 2.2"
CONFLICT_LIMIT = 500
SECONDARY_CONFLICTS = 40
PROOF_CONFLICTS = 2000
PROPAGATION_LIMIT = 20_000_000
SECONDARY_PROPAGATIONS = 1_000_000
CUBE_SHARE = 0.45
FAILS_IN_ROW = 80
SECONDARY_FAILS = 2
SECONDARY_TRIES = 300
SOLVER_CLAUSES = 3_000_000
CHUNK_SIZE = 60
ADC_RESERVE = 12
SIMULATION_GROUP = 10
COLLISION_REFILLS = 8
PROOF_PADS = {"test_mode": 1, "rst_n": 1, "trst_n": 1}
SHIFT_PERIOD = 40e-9
TCK_PERIOD = 100e-9
MBIST_STEP = 192e-6


# ------------------------------------------------------------------------------
# Encoding of the capture frame
# ------------------------------------------------------------------------------

class Encoder:
    """Good frame in CNF and the nets at which a fault counts as seen.

    The test model fixes the pads at the bench's values, ties the scan inputs
    to the head flops and observes the scan flops. The proof model keeps only
    the values held in shift and capture alike and observes every state
    element and output besides.
    """

    def __init__(self, frame, scan, wide=False):
        self.frame = frame
        self.scan = scan
        self.wide = wide
        self.count = frame.size + 1
        self.true = self.new()
        self.clauses = [[self.true]]
        for node in frame.order:
            self.node(node, self.good, {}, self.clauses, [], self.good(node.index))
        for value, net in frame.constant_nets.items():
            self.clauses.append([self.good(net) if value else -self.good(net)])
        for name, value in (PROOF_PADS if wide else protocol.CAPTURE_PADS).items():
            net = frame.net_index.get(name)
            if net is not None:
                self.clauses.append([self.good(net) if value else -self.good(net)])
        if not wide:
            # The scan inputs keep the last shifted bit, which the head flop holds
            for chain in range(len(scan.lengths)):
                pad = self.good(frame.net_index[protocol.scan_in_pad(chain)])
                head = self.good(frame.net(frame.instances[scan.flop_at[chain][0]].pins["Q"]))
                if scan.parities[chain][0]:
                    head = -head
                self.clauses += [[-pad, head], [pad, -head]]
        self.observed = observed_nets(frame, scan, wide)
        self.base_count = self.count

    def new(self):
        self.count += 1
        return self.count

    def good(self, net):
        return net + 1

    def encode(self, expression, literals, clauses, tail, out=None):
        kind = expression[0]
        if kind == "var":
            literal = literals[expression[1]]
        elif kind == "const":
            literal = self.true if expression[1] else -self.true
        elif kind == "not":
            if out is not None:
                return self.encode(expression[1], literals, clauses, tail, -out)
            return -self.encode(expression[1], literals, clauses, tail)
        else:
            children = [self.encode(child, literals, clauses, tail) for child in expression[1:]]
            z = out if out is not None else self.new()
            if kind == "and":
                clauses += [[-z, child] + tail for child in children]
                clauses.append([z] + [-child for child in children] + tail)
            elif kind == "or":
                clauses += [[z, -child] + tail for child in children]
                clauses.append([-z] + children + tail)
            else:
                a, b = children
                clauses += [[-z, a, b] + tail, [-z, -a, -b] + tail, [z, -a, b] + tail, [z, a, -b] + tail]
            return z
        if out is not None:
            clauses += [[-out, literal] + tail, [out, -literal] + tail]
            return out
        return literal

    def node(self, node, lookup, pinned, clauses, tail, out):
        literals = {}
        for position, (name, net) in enumerate(zip(node.names, node.inputs)):
            literals[name] = pinned[position] if position in pinned else lookup(net)
        self.encode(node.expression, literals, clauses, tail, out)


# Scan flop next states, and for proofs also every other flop's next state or
# data pins, the clock gate enables, the macro input pins and the outputs
def observed_nets(frame, scan, wide):
    nets = {frame.next_node[number] for number in scan.places}
    if not wide:
        return nets
    nets |= set(frame.next_node.values())
    nets |= {net for gate, net in frame.gate_capture.items() if gate is not None}
    for number in frame.macros:
        for pin, name in frame.instances[number].pins.items():
            if name and macro_pin_kind(pin) == "input":
                nets.add(frame.net(name))
    for number in frame.flops:
        if frame.next_node.get(number) is not None:
            continue
        instance = frame.instances[number]
        cell = frame.library[instance.cell]
        for pin in cell.inputs:
            if pin != cell.clock and instance.pins.get(pin):
                nets.add(frame.net(instance.pins[pin]))
    for name, direction in frame.ports.items():
        if direction == "output" and name in frame.net_index:
            nets.add(frame.net_index[name])
    return nets - set(frame.clock_nets)


# ------------------------------------------------------------------------------
# One fault
# ------------------------------------------------------------------------------

class Target:
    """Faulty cone of one fault and the scan flops that observe it."""

    def __init__(self, frame, fault_list, fault, scan_next):
        self.fault = fault
        net, uses = faultlib.injection(frame, fault_list, fault)
        self.net = net
        self.uses = uses or ()
        self.value = fault & 1
        start = []
        if net is not None:
            start = [node for node in frame.fanout.get(net, ())]
        else:
            start = [node for node, _ in self.uses]
        cone = {}
        stack = list(start)
        while stack:
            node = stack.pop()
            if node.index in cone:
                continue
            cone[node.index] = node
            if node.kind == "next":
                continue
            stack.extend(frame.fanout.get(node.index, ()))
        self.cone = sorted(cone.values(), key=lambda node: frame.level[node.index])
        self.observers = [node for node in self.cone if node.index in scan_next]

    def clauses(self, encoder, activation):
        tail = [-activation]
        clauses = []
        faulty = {}
        stuck = encoder.true if self.value else -encoder.true
        if self.net is not None:
            faulty[self.net] = stuck
            site = encoder.good(self.net)
        else:
            site = encoder.good(self.uses[0][0].inputs[self.uses[0][1]])
        clauses.append([-site if self.value else site] + tail)
        pins = collections.defaultdict(dict)
        for node, position in self.uses:
            pins[node.index][position] = stuck

        def lookup(net):
            return faulty.get(net, encoder.good(net))

        for node in self.cone:
            out = encoder.new()
            faulty[node.index] = out
            encoder.node(node, lookup, pins.get(node.index, {}), clauses, tail, out)
        differences = []
        seen = [node.index for node in self.cone if node.index in encoder.observed]
        if self.net is not None and self.net in encoder.observed:
            seen.append(self.net)
        for net in seen:
            good, bad = encoder.good(net), faulty[net]
            difference = encoder.new()
            clauses += [[-difference, good, bad] + tail, [-difference, -good, -bad] + tail]
            differences.append(difference)
        clauses.append(differences + tail)
        return clauses

    def support(self, frame, scan_q, pads):
        seen = set()
        stack = []
        if self.net is not None:
            stack.append(self.net)
        for node in self.cone:
            stack.extend(node.inputs)
        flops = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_q:
                flops.add(net)
            elif net in pads:
                flops.add(pads[net][0])
            node = frame.node_of_net.get(net)
            if node is not None:
                stack.extend(node.inputs)
        return sorted(flops)


class Solver:
    """Good frame once, each fault's cone behind an activation literal.

    A cone stays in the solver after its solve, so a fault tried again only
    assumes its literal. The solver is rebuilt after a fixed number of
    clauses, which keeps the run independent of the machine.
    """

    def __init__(self, encoder):
        self.encoder = encoder
        encoder.count = encoder.base_count
        self.solver = SatSolver(bootstrap_with=encoder.clauses)
        self.activations = {}
        self.added = 0

    def close(self):
        self.solver.delete()

    def solve(self, target, assumptions, budget):
        activation = self.activations.get(target.fault)
        if activation is None:
            activation = self.encoder.new()
            self.activations[target.fault] = activation
            clauses = target.clauses(self.encoder, activation)
            self.solver.append_formula(clauses)
            self.added += len(clauses)
        self.solver.conf_budget(budget)
        self.solver.prop_budget(PROPAGATION_LIMIT)
        result = self.solver.solve_limited(assumptions=[activation] + assumptions)
        model = self.solver.get_model() if result else None
        return result, model


class PatternSolver:
    """Solver of one open pattern, holding only the logic its targets need.

    The place values, the pads and the scan bits already chosen are unit
    clauses, so a target assumes nothing but its own activation literal.
    """

    encode = Encoder.encode
    node = Encoder.node

    def __init__(self, generator, fixed):
        self.frame = generator.frame
        self.pads = generator.pads
        self.observed = generator.encoder.observed
        self.fixed = fixed
        self.variables = {}
        self.encoded = set()
        self.count = 1
        self.true = 1
        self.solver = SatSolver()
        self.solver.add_clause([self.true])

    def close(self):
        self.solver.delete()

    def new(self):
        self.count += 1
        return self.count

    def good(self, net):
        variable = self.variables.get(net)
        if variable is None:
            variable = self.new()
            self.variables[net] = variable
        return variable

    def require(self, nets):
        frame = self.frame
        clauses = []
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in self.encoded:
                continue
            self.encoded.add(net)
            node = frame.node_of_net.get(net)
            if node is not None:
                self.node(node, self.good, {}, clauses, [], self.good(net))
                stack.extend(node.inputs)
            elif net in self.fixed:
                clauses.append([self.good(net) if self.fixed[net] else -self.good(net)])
            elif net in self.pads:
                head, inverted = self.pads[net]
                pad, flop = self.good(net), self.good(head)
                if inverted:
                    flop = -flop
                clauses += [[-pad, flop], [pad, -flop]]
                stack.append(head)
        self.solver.append_formula(clauses)

    def solve(self, target, budget, propagations):
        self.require([target.net] if target.net is not None else [])
        self.require([net for node in target.cone for net in node.inputs] + [node.index for node in target.cone])
        activation = self.new()
        self.solver.append_formula(target.clauses(self, activation))
        self.solver.conf_budget(budget)
        self.solver.prop_budget(propagations)
        result = self.solver.solve_limited(assumptions=[activation])
        model = self.solver.get_model() if result else None
        self.solver.add_clause([-activation])
        return result, model

    def value(self, model, net):
        return int(model[self.variables[net] - 1] > 0)

    def keep(self, nets):
        self.require(nets)
        for net, value in nets.items():
            self.solver.add_clause([self.good(net) if value else -self.good(net)])


# ------------------------------------------------------------------------------
# Generation
# ------------------------------------------------------------------------------

class Generator:
    def __init__(self, model, seed):
        self.model = model
        self.frame = model.frame
        self.scan = model.scan
        self.seed = seed
        self.random = random.Random(seed)
        self.encoder = Encoder(self.frame, self.scan)
        self.proof_encoder = Encoder(self.frame, self.scan, wide=True)
        self.scan_next = {self.frame.next_node[number]: number for number in self.scan.places}
        self.scan_q = {self.frame.net(self.frame.instances[number].pins["Q"]): number
                       for number in self.scan.places}
        self.pads = {}
        for chain in range(len(self.scan.lengths)):
            head = self.frame.instances[self.scan.flop_at[chain][0]]
            self.pads[self.frame.net_index[protocol.scan_in_pad(chain)]] = (self.frame.net(head.pins["Q"]),
                                                                            self.scan.parities[chain][0])
        self.bits = sum(self.scan.lengths)
        self.proof_solver = None
        self.failed = collections.Counter()
        self.proofs = {}
        self.aborted = {}
        self.sat_calls = 0
        self.simulator = faultlib.Simulator(self.frame, self.scan)

    def domain_of(self, target):
        domains = {self.scan.chains[self.scan.places[self.scan_next[node.index]][0]]["positions"]
                   [self.scan.places[self.scan_next[node.index]][1]][1] for node in target.observers}
        return domains

    # Constants, pads, TAP values and macro outputs at the capture of the next
    # pattern
    def fixed_values(self, state, domain):
        fixed = {net: value for value, net in self.frame.constant_nets.items()}
        for name, value in protocol.CAPTURE_PADS.items():
            if name in self.frame.net_index:
                fixed[self.frame.net_index[name]] = value
        for number, value in state.tap_state[domain].items():
            if value is not None:
                fixed[self.frame.net(self.frame.instances[number].pins["Q"])] = value
        fixed.update(state.output_values())
        return fixed

    def attempt(self, solver, target, budget, propagations):
        self.sat_calls += 1
        return solver.solve(target, budget, propagations)

    # Scan bits of the target's support in the solution, and the unit clauses
    # that keep them for the rest of the pattern
    def cube(self, solver, target, model, cube):
        added = {}
        for net in target.support(self.frame, self.scan_q, self.pads):
            number = self.scan_q[net]
            if number not in cube:
                cube[number] = added[net] = solver.value(model, net)
        solver.keep(added)

    def fill(self, cube, domain, index):
        loads = []
        for chain, length in enumerate(self.scan.lengths):
            bits = [self.random.getrandbits(1) for _ in range(length)]
            for position in range(length):
                number = self.scan.flop_at[chain][position]
                if number in cube:
                    bits[position] = cube[number]
            loads.append(bits)
        return {"index": index, "domain": domain, "load": "explicit", "loads": loads}


class ChunkState:
    """Macro arrays, read outputs and TAP state through a chunk being built."""

    def __init__(self, generator, first_index):
        self.generator = generator
        self.first_index = first_index
        self.patterns = []
        frame = generator.frame
        self.macros = [protocol.Macro(frame, number) for number in frame.macros]
        self.arrays = {macro.name: protocol.mbist_contents(macro) for macro in self.macros}
        self.outputs = {(macro.name, port.port): 0 for macro in self.macros for port in macro.ports}
        tap, states, _ = protocol.tap_states(frame, ["core", "adc"])
        self.tap_state = {"core": states[0], "adc": states[1]}

    def output_values(self):
        values = {}
        for macro in self.macros:
            for port in macro.ports:
                word = self.outputs[(macro.name, port.port)]
                for bit, net in enumerate(port.data_out):
                    values[net] = (word >> bit) & 1
        return values

    # Good machine of one new pattern: its accesses, or None on a same-word
    # read and write of a two-port bank
    def accesses(self, pattern):
        trial = protocol.Chunk(self.generator.frame, self.generator.scan, [pattern], 0)
        trial.tap_values = {number: [self.tap_state[pattern["domain"]][number]]
                            for number in self.tap_state[pattern["domain"]]}
        trial.shift_tap_values = trial.tap_values
        high, low = trial.sources(shifted=False)
        protocol.evaluate_frame(self.generator.frame, high, low, 1)
        found = []
        for macro in self.macros:
            reads, writes = [], []
            for port in macro.ports:
                if protocol.bit_of(high[port.clock], low[port.clock], 0) != 1:
                    continue
                if protocol.bit_of(high[port.enable], low[port.enable], 0) != 1:
                    continue
                bits = [protocol.bit_of(high[net], low[net], 0) for net in
                        [port.write, port.read] + port.address + port.data_in]
                if None in bits:
                    return None
                address = sum(bit << place for place, bit in enumerate(bits[2:2 + len(port.address)]))
                data = sum(bit << place for place, bit in enumerate(bits[2 + len(port.address):]))
                if bits[0]:
                    writes.append((port, address, data, bits[1]))
                elif bits[1]:
                    reads.append((port, address))
            if any(address == target for _, address in reads for _, target, _, _ in writes):
                return None
            found.append((macro, reads, writes))
        return found

    def commit(self, pattern, found):
        for macro, reads, writes in found:
            array = self.arrays[macro.name]
            for port, address in reads:
                self.outputs[(macro.name, port.port)] = array[address]
            for port, address, data, read in writes:
                array[address] = data
                if read:
                    self.outputs[(macro.name, port.port)] = data
        self.patterns.append(pattern)


def generate(args):
    started = time.time()
    log = open(pathlib.Path(args.work) / "atpg.log", "w")

    def say(text):
        print(text)
        log.write(text + "\n")
        log.flush()

    if pysat is None:
        raise ModelError("python-sat is not installed (pip install python-sat)")
    model = faultsim.Model(args.netlist, args.chains)
    base = protocol.patterns.read_pattern_set(args.patterns)
    chunk = model.add_chunk(base, 0)
    lines = []
    ok, _ = faultsim.check_reference(model, chunk, args.reference, lines)
    say("\n".join(lines))
    if not ok:
        raise ModelError("fault-free check failed on the base set")
    grade = faultsim.Grade(model, args.threads)
    totals = grade.counts(lambda fault: 1)
    say(f"base set: test coverage {faultsim.coverage(totals)[0]:.2f} % collapsed, {totals['ND']} not detected")

    generator = Generator(model, args.seed)
    grade.detected_by_topup = {}
    remaining = sorted(fault for fault, (status, _, _) in grade.classes.items() if status == "ND")
    everything = len(grade.faults.representatives)
    progress = {"untestable": totals["UT"],
                "detected": sum(totals[name] for name in getattr(faultsim, "DETECTED", ("DT", "DF")))}

    def reached():
        goal = args.coverage / 100.0 * (everything - progress["untestable"])
        return progress["detected"] >= goal

    targets = {}
    for fault in remaining:
        target = Target(generator.frame, grade.faults, fault, generator.scan_next)
        if target.observers:
            targets[fault] = target
    say(f"{len(targets)} of {len(remaining)} undetected faults reach a scan flop in the capture frame")
    order = {"core": [], "adc": []}
    for fault in spread(generator.frame, grade.faults, sorted(targets)):
        domains = generator.domain_of(targets[fault])
        order["core" if "core" in domains else "adc"].append(fault)
    say(f"{len(order['core'])} targets seen by clk_core flops, {len(order['adc'])} by clk_adc flops only")

    chunks = []
    pending = set(targets)
    misses = collections.Counter()
    first = len(base)
    state = None
    for domain in ("core", "adc"):
        queue = order[domain]
        cursor = 0
        secondary = 0
        budget = args.max_patterns - (ADC_RESERVE if domain == "core" and order["adc"] else 0)
        while cursor < len(queue) and (domain == "adc" or not reached()) \
                and first + (len(state.patterns) if state else 0) - len(base) < budget:
            if state is None or len(state.patterns) >= args.chunk_size:
                if state is not None:
                    chunks.append(state.patterns)
                    first += len(state.patterns)
                state = ChunkState(generator, first)
            group = []
            targeted = []
            solver = None
            while cursor < len(queue) and len(group) < SIMULATION_GROUP and len(state.patterns) < args.chunk_size:
                fault = queue[cursor]
                cursor += 1
                if fault not in pending:
                    continue
                target = targets[fault]
                if solver is None:
                    solver = PatternSolver(generator, generator.fixed_values(state, domain))
                result, solution = generator.attempt(solver, target, CONFLICT_LIMIT, PROPAGATION_LIMIT)
                if result is None:
                    generator.aborted[fault] = (f"aborted after {CONFLICT_LIMIT} conflicts or {PROPAGATION_LIMIT} "
                                                f"propagations ({SOLVER})")
                    pending.discard(fault)
                    continue
                if result is False:
                    proof = prove(generator, target)
                    if proof:
                        generator.proofs[fault] = proof
                        progress["untestable"] += 1
                    else:
                        generator.aborted[fault] = unproven(generator, target)
                    pending.discard(fault)
                    continue
                cube = {}
                generator.cube(solver, target, solution, cube)
                primary = dict(cube)
                joined, secondary = add_secondaries(generator, solver, targets, queue, secondary, pending, fault,
                                                    cube)
                solver.close()
                solver = None
                index = first + len(state.patterns)
                pattern = found = None
                for trial in (cube, primary):
                    for _ in range(COLLISION_REFILLS):
                        pattern = generator.fill(trial, domain, index)
                        found = state.accesses(pattern)
                        if found is not None:
                            break
                    if found is not None:
                        break
                    joined = []
                if found is None:
                    generator.aborted[fault] = "every fill reads and writes one work bank word"
                    pending.discard(fault)
                    continue
                state.commit(pattern, found)
                group.append(pattern)
                targeted += [fault] + joined
            if solver is not None:
                solver.close()
            if not group:
                continue
            newly = simulate_group(model, grade, state, group, pending, args.threads)

            # A targeted fault that its filled pattern missed is tried once more
            for fault in targeted:
                if fault not in pending:
                    continue
                misses[fault] += 1
                if misses[fault] >= 2:
                    pending.discard(fault)
                    generator.aborted[fault] = "test found, missed by the filled pattern twice"
                else:
                    queue.append(fault)
            progress["detected"] += len(newly)
            made = first + len(state.patterns) - len(base)
            say(f"patterns {group[0]['index']}-{group[-1]['index']} ({domain}): {len(targeted)} targeted, "
                f"{len(newly)} detected, coverage "
                f"{100.0 * progress['detected'] / (everything - progress['untestable']):.2f} %, {made} patterns, "
                f"{generator.sat_calls} SAT calls, {len(generator.proofs)} proofs, "
                f"{len(generator.aborted)} aborted, {time.time() - started:.0f} s")
    if state is not None and state.patterns:
        chunks.append(state.patterns)
    if generator.proof_solver is not None:
        generator.proof_solver.close()
    say(f"generated {sum(len(chunk) for chunk in chunks)} patterns in {len(chunks)} chunks")

    chunks = compact(model, grade, chunks, len(base), args.threads, say)
    write_topup(args.out, chunks, model.scan.lengths, args.seed, args, started)
    write_proofs(args.proofs, grade, generator, args)
    for line in summary(base, chunks, model.scan.lengths):
        say(line)
    say(f"run time {time.time() - started:.0f} s on {args.threads} threads")
    log.close()
    return 0


# Faults taken in turn from each unit of the design, so that the targets
# that share a pattern seldom share scan bits
def spread(frame, fault_list, faults):
    units = faultlib.cell_units(frame)
    members = collections.defaultdict(list)
    for fault in faults:
        members[units[fault_list.sites[fault // 2][0]]].append(fault)
    ranked = []
    for unit, listed in members.items():
        ranked += [(rank * 1_000_000 // len(listed), unit, fault) for rank, fault in enumerate(listed)]
    return [fault for _, _, fault in sorted(ranked)]


# Further faults join the open pattern while the solver finds a test that
# keeps the bits already chosen. A secondary that fails stays undetected
# and pending, since the bits of the pattern may be what blocks it, but
# after two such failures it waits for its turn as a primary target.
def add_secondaries(generator, solver, targets, queue, cursor, pending, primary, cube):
    joined = []
    tried = {primary}
    fails = tries = steps = 0
    limit = CUBE_SHARE * generator.bits
    while len(cube) < limit and fails < FAILS_IN_ROW and tries < SECONDARY_TRIES and steps < len(queue):
        fault = queue[cursor % len(queue)]
        cursor += 1
        steps += 1
        if fault not in pending or fault in tried or generator.failed[fault] >= SECONDARY_FAILS:
            continue
        tried.add(fault)
        tries += 1
        result, solution = generator.attempt(solver, targets[fault], SECONDARY_CONFLICTS, SECONDARY_PROPAGATIONS)
        if result:
            generator.cube(solver, targets[fault], solution, cube)
            joined.append(fault)
            fails = 0
        else:
            fails += 1
            generator.failed[fault] += 1
    return joined, cursor % max(1, len(queue))


# A fault without a test at its place is proven untestable only where the
# proof model has no test either: every flop, macro output, scan_en and pad
# but test_mode, rst_n and trst_n free, and a difference at any scan or
# synchronizer flop, TAP flop pin, clock gate, macro input pin or output seen
def prove(generator, target):
    if generator.proof_solver is None or generator.proof_solver.added > SOLVER_CLAUSES:
        if generator.proof_solver is not None:
            generator.proof_solver.close()
        generator.proof_solver = Solver(generator.proof_encoder)
    generator.sat_calls += 1
    result, _ = generator.proof_solver.solve(target, [], PROOF_CONFLICTS)
    if result is not False:
        return None
    return ("UT", f"redundant: no test in one frame of the proof model, which leaves every flop, macro "
                  f"output, scan_en and pad but test_mode, rst_n and trst_n free and observes the scan and "
                  f"synchronizer flops, TAP flop pins, clock gates, macro input pins and outputs "
                  f"({SOLVER}, python-sat {pysat.__version__})", None)


def prove_faults(model, grade):
    """Proofs for the undetected faults of a grade, which it takes in place."""
    generator = Generator(model, 0)
    for fault in sorted(grade.classes):
        if grade.classes[fault][0] != "ND":
            continue
        target = Target(model.frame, grade.faults, fault, generator.scan_next)
        if not target.observers:
            continue
        proof = prove(generator, target)
        if proof:
            grade.classes[fault] = proof
    if generator.proof_solver is not None:
        generator.proof_solver.close()
    return generator


def unproven(generator, target):
    cause = faultlib.cause_of(target_reach(generator, target))
    if cause:
        return f"no test in the capture frame at its place in the chunk; {cause}"
    return "no test with the macro outputs and TAP values of its place in the chunk, other values not excluded"


def target_reach(generator, target):
    simulator = generator.simulator
    reach = 0
    if target.net is not None:
        reach |= simulator.reach.get(target.net, 0)
    for node in target.cone:
        reach |= simulator.reach.get(node.index, 0)
        if node.index in simulator.sync_next:
            reach |= faultlib.REACH_SYNC
    return reach & ~faultlib.REACH_FLOP


def simulate_group(model, grade, state, group, pending, threads):
    chunk = protocol.Chunk(model.frame, model.scan, state.patterns, state.first_index).run()
    start = len(state.patterns) - len(group)
    window = ((1 << len(group)) - 1) << start
    faultsim.CONTEXT["scan"] = model.scan
    candidates = sorted(fault for fault, (status, _, _) in grade.classes.items()
                        if status == "ND" and fault not in grade.detected_by_topup)
    results = faultsim.run_simulation(model.frame, grade.faults, [WindowChunk(chunk, window)], candidates, threads)
    newly = set()
    for fault, found, _, _ in results:
        if found is not None:
            grade.detected_by_topup[fault] = found
            newly.add(fault)
            pending.discard(fault)
    return newly


class WindowChunk:
    """A chunk whose simulation counts only some of its patterns."""

    def __init__(self, chunk, window):
        self.high = chunk.high
        self.low = chunk.low
        self.mask = window
        self.first_index = chunk.first_index
        self.count = chunk.count


# ------------------------------------------------------------------------------
# Compaction and output
# ------------------------------------------------------------------------------

# Patterns are fault-simulated last to first, and a pattern that detects no
# fault left by the later ones is dropped. The chunks are then evaluated
# again, since a dropped pattern changes the macro contents after it.
def compact(model, grade, chunks, base_count, threads, say):
    evaluated = [protocol.Chunk(model.frame, model.scan, patterns, patterns[0]["index"]).run()
                 for patterns in chunks]
    faultsim.CONTEXT["scan"] = model.scan
    faultsim.CONTEXT["all_patterns"] = True
    results = faultsim.run_simulation(model.frame, grade.faults, evaluated, sorted(grade.detected_by_topup),
                                      threads)
    faultsim.CONTEXT["all_patterns"] = False
    last = {}
    for fault, masks, _, _ in results:
        for number in reversed(range(len(evaluated))):
            if masks and masks[number]:
                last[fault] = (number, masks[number].bit_length() - 1)
                break
    keep = set(last.values())
    kept_chunks = []
    index = base_count
    for number, patterns in enumerate(chunks):
        kept = []
        for position, pattern in enumerate(patterns):
            if (number, position) in keep:
                kept.append(dict(pattern, index=index))
                index += 1
        if kept:
            kept_chunks.append(kept)
    say(f"compaction kept {index - base_count} of {sum(len(chunk) for chunk in chunks)} patterns, "
        f"{len(grade.detected_by_topup) - len(last)} top-up faults not found again")
    return kept_chunks


# Test time and tester memory of the base set and the top-up, chunk by chunk
def summary(base, chunks, lengths):
    cycles = max(lengths)
    rows = [("base set", 1, len(base), [[pattern["domain"] for pattern in base]])]
    rows.append(("top-up", len(chunks), sum(len(chunk) for chunk in chunks),
                 [[pattern["domain"] for pattern in chunk] for chunk in chunks]))
    lines = ["set       chunks  patterns  shift cycles  SCAN_CFG writes  test time (ms)  tester memory (bits)"]
    for name, count, patterns, domains in rows:
        shifts = (patterns + count) * cycles
        writes = 0
        for chunk in domains:
            selected = "core"
            for domain in chunk:
                writes += domain != selected
                selected = domain
        seconds = shifts * SHIFT_PERIOD + writes * (26 * TCK_PERIOD + 2 * SHIFT_PERIOD) + count * MBIST_STEP
        memory = patterns * 3 * cycles * len(lengths)
        lines.append(f"{name:8s}  {count:6d}  {patterns:8d}  {shifts:12d}  {writes:15d}  {seconds * 1e3:14.3f}  "
                     f"{memory:20d}")
    return lines


def write_topup(path, chunks, lengths, seed, args, started):
    lines = [f"# Generated by tests/faults/atpg.py --seed {seed} --coverage {args.coverage} "
             f"--chunk-size {args.chunk_size}; do not edit",
             "# Each chunk runs after its own MBIST step. Bit p of a load is the flop at position p from "
             "the head of the chain.",
             "lengths " + " ".join(str(length) for length in lengths)]
    for number, chunk in enumerate(chunks, 1):
        lines.append(f"chunk {number}")
        for pattern in chunk:
            lines.append(f"{pattern['index']} {pattern['domain']} explicit")
            for chain, bits in enumerate(pattern["loads"]):
                lines.append(f"load {pattern['index']} {chain} {protocol.chain_word(bits):x}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_proofs(path, grade, generator, args):
    with open(path, "w") as handle:
        handle.write(f"# Generated by tests/faults/atpg.py --seed {args.seed} --coverage {args.coverage} "
                     f"--chunk-size {args.chunk_size} with python-sat {pysat.__version__}; do not edit\n")
        handle.write("# pin stuck class proof-or-cause\n")
        for fault in sorted(generator.proofs):
            pin, value = grade.faults.describe(fault)
            handle.write(f"{pin} {value} UT {generator.proofs[fault][1]}\n")
        for fault in sorted(generator.aborted):
            pin, value = grade.faults.describe(fault)
            handle.write(f"{pin} {value} ND {generator.aborted[fault]}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--seed", type=int, default=2301)
    parser.add_argument("--coverage", type=float, default=97.0)
    parser.add_argument("--chunk-size", type=int, default=CHUNK_SIZE)
    parser.add_argument("--max-patterns", type=int, default=300)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--work", required=True, help="folder for the log and the proofs")
    parser.add_argument("--out", required=True, help="top-up set to write")
    parser.add_argument("--proofs", required=True, help="proofs and aborted targets to write")
    args = parser.parse_args()
    pathlib.Path(args.work).mkdir(parents=True, exist_ok=True)
    try:
        status = generate(args)
    except ModelError as error:
        print(f"FAIL {error}", file=sys.stderr)
        status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
