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
from circuit import ModelError  # noqa: E402

try:
    import pysat
    from pysat.solvers import Glucose4
except ImportError:
    pysat = None

SOLVER = "Glucose 4.1"
CONFLICT_LIMIT = 500
PROPAGATION_LIMIT = 20_000_000
MERGE_CONFLICTS = 100
MERGE_TRIES = 8
MERGE_LIMIT = 6
MERGE_BELOW = 40
CHUNK_SIZE = 60
SIMULATION_GROUP = 20
COLLISION_REFILLS = 8
SHIFT_PERIOD = 40e-9
TCK_PERIOD = 100e-9
MBIST_STEP = 192e-6


# ------------------------------------------------------------------------------
# Encoding of the capture frame
# ------------------------------------------------------------------------------

class Encoder:
    def __init__(self, frame, scan):
        self.frame = frame
        self.scan = scan
        self.count = frame.size + 1
        self.true = self.new()
        self.clauses = [[self.true]]
        for node in frame.order:
            self.node(node, self.good, {}, self.clauses, [], self.good(node.index))
        for value, net in frame.constant_nets.items():
            self.clauses.append([self.good(net) if value else -self.good(net)])
        for name, value in protocol.CAPTURE_PADS.items():
            net = frame.net_index.get(name)
            if net is not None:
                self.clauses.append([self.good(net) if value else -self.good(net)])
        # The scan inputs keep the last shifted bit, which the head flop holds
        for chain in range(len(scan.lengths)):
            pad = self.good(frame.net_index[protocol.scan_in_pad(chain)])
            head = self.good(frame.net(frame.instances[scan.flop_at[chain][0]].pins["Q"]))
            if scan.parities[chain][0]:
                head = -head
            self.clauses += [[-pad, head], [pad, -head]]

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
        frame = encoder.frame
        tail = [-activation]
        clauses = []
        faulty = {}
        stuck = encoder.true if self.value else -encoder.true
        if self.net is not None:
            faulty[self.net] = stuck
            site = encoder.good(self.net)
            clauses.append([-site if self.value else site] + tail)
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
        for node in self.observers:
            good, bad = encoder.good(node.index), faulty[node.index]
            difference = encoder.new()
            clauses += [[-difference, good, bad] + tail, [-difference, -good, -bad] + tail]
            differences.append(difference)
        clauses.append(differences + tail)
        return clauses

    def support(self, frame, scan_q):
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
            node = frame.node_of_net.get(net)
            if node is not None:
                stack.extend(node.inputs)
        return flops


class Solver:
    """Good frame once, each fault's cone behind an activation literal."""

    def __init__(self, encoder):
        self.encoder = encoder
        self.solver = Glucose4(bootstrap_with=encoder.clauses)
        self.used = 0

    def close(self):
        self.solver.delete()

    def solve(self, target, assumptions, budget):
        activation = self.encoder.new()
        self.solver.add_clause([activation, -activation])
        for clause in target.clauses(self.encoder, activation):
            self.solver.add_clause(clause)
        self.used += 1
        self.solver.conf_budget(budget)
        self.solver.prop_budget(PROPAGATION_LIMIT)
        result = self.solver.solve_limited(assumptions=[activation] + assumptions)
        model = self.solver.get_model() if result else None
        self.solver.add_clause([-activation])
        return result, model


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
        self.scan_next = {self.frame.next_node[number]: number for number in self.scan.places}
        self.scan_q = {self.frame.net(self.frame.instances[number].pins["Q"]): number
                       for number in self.scan.places}
        self.solver = None
        self.proofs = {}
        self.aborted = {}
        self.sat_calls = 0
        self.targeted = []
        self.retried = set()
        self.merging = False
        self.simulator = faultlib.Simulator(self.frame, self.scan)

    def fresh_solver(self):
        if self.solver is not None:
            self.solver.close()
        self.solver = Solver(self.encoder)

    def domain_of(self, target):
        domains = {self.scan.chains[self.scan.places[self.scan_next[node.index]][0]]["positions"]
                   [self.scan.places[self.scan_next[node.index]][1]][1] for node in target.observers}
        return domains

    # TAP values and macro outputs at the capture of the next pattern
    def assumptions(self, tap_state, outputs, free=False):
        literals = []
        for number, value in tap_state.items():
            name = self.frame.instances[number].name
            if value is None or (free and "scan_config" not in name):
                continue
            net = self.frame.net(self.frame.instances[number].pins["Q"])
            literals.append(self.encoder.good(net) if value else -self.encoder.good(net))
        if not free:
            for net, value in outputs.items():
                literals.append(self.encoder.good(net) if value else -self.encoder.good(net))
        return literals

    def cube(self, target, model):
        values = {}
        for net in target.support(self.frame, self.scan_q):
            number = self.scan_q[net]
            values[number] = int(model[self.encoder.good(net) - 1] > 0)
        return values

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
    untestable = totals["UT"]
    detected = totals["DT"] + totals["DF"]
    goal = args.coverage / 100.0 * (everything - untestable)

    targets = {}
    for fault in remaining:
        target = Target(generator.frame, grade.faults, fault, generator.scan_next)
        if target.observers:
            targets[fault] = target
    say(f"{len(targets)} of {len(remaining)} undetected faults reach a scan flop in the capture frame")
    order = {"core": [], "adc": []}
    for fault in sorted(targets):
        domains = generator.domain_of(targets[fault])
        order["core" if "core" in domains else "adc"].append(fault)

    topup = []
    chunks = []
    first = len(base)
    pending = set(targets)
    generator.fresh_solver()
    for domain in ("core", "adc"):
        queue = collections.deque(order[domain])
        while queue and detected < goal:
            state = ChunkState(generator, first)
            while queue and len(state.patterns) < args.chunk_size and detected < goal:
                group = []
                while queue and len(group) < SIMULATION_GROUP and len(state.patterns) < args.chunk_size:
                    fault = queue.popleft()
                    if fault not in pending:
                        continue
                    target = targets[fault]
                    if generator.solver.used >= 1500:
                        generator.fresh_solver()
                    assumptions = generator.assumptions(state.tap_state[domain], state.output_values())
                    generator.sat_calls += 1
                    result, solution = generator.solver.solve(target, assumptions, CONFLICT_LIMIT)
                    if result is None:
                        generator.aborted[fault] = (f"aborted after {CONFLICT_LIMIT} conflicts or {PROPAGATION_LIMIT} "
                                                    f"propagations ({SOLVER})")
                        pending.discard(fault)
                        continue
                    if result is False:
                        proof = prove(generator, target, state.tap_state)
                        if proof:
                            generator.proofs[fault] = proof
                            untestable += 1
                            goal = args.coverage / 100.0 * (everything - untestable)
                        else:
                            generator.aborted[fault] = unproven(generator, target)
                        pending.discard(fault)
                        continue
                    cube = generator.cube(target, solution)
                    generator.targeted.append(fault)
                    if generator.merging:
                        merge(generator, targets, queue, pending, cube, assumptions)
                    index = first + len(state.patterns)
                    for _ in range(COLLISION_REFILLS):
                        pattern = generator.fill(cube, domain, index)
                        found = state.accesses(pattern)
                        if found is not None:
                            break
                    else:
                        generator.aborted[fault] = "every fill reads and writes one work bank word"
                        pending.discard(fault)
                        continue
                    state.commit(pattern, found)
                    group.append(pattern)
                if not group:
                    continue
                newly = simulate_group(model, grade, state, group, pending, args.threads)

                # While the random fill finds many faults, one target a pattern is enough
                generator.merging = len(newly) < MERGE_BELOW * len(group)

                # A targeted fault that the filled pattern missed gets one more try
                for fault in generator.targeted:
                    if fault in pending and fault not in generator.retried:
                        generator.retried.add(fault)
                        queue.append(fault)
                    elif fault in pending:
                        pending.discard(fault)
                        generator.aborted[fault] = "test found, missed by the filled pattern twice"
                generator.targeted = []
                detected += len(newly)
                say(f"patterns {group[0]['index']}-{group[-1]['index']} ({domain}): {len(newly)} faults "
                    f"detected, coverage {100.0 * detected / (everything - untestable):.2f} %, "
                    f"{generator.sat_calls} SAT calls, {len(generator.proofs)} proofs, "
                    f"{len(generator.aborted)} aborted, {time.time() - started:.0f} s")
            if state.patterns:
                chunks.append(state.patterns)
                first += len(state.patterns)
    generator.solver.close()
    say(f"generated {sum(len(chunk) for chunk in chunks)} patterns in {len(chunks)} chunks")

    chunks = compact(model, grade, chunks, len(base), args.threads, say)
    write_topup(args.out, chunks, model.scan.lengths, args.seed, args, started)
    write_proofs(args.proofs, grade, generator, args)
    for line in summary(base, chunks, model.scan.lengths):
        say(line)
    say(f"run time {time.time() - started:.0f} s on {args.threads} threads")
    log.close()
    return 0


# Further faults from the front of the queue join a pattern where the
# solver finds a test that keeps the values already chosen
def merge(generator, targets, queue, pending, cube, assumptions):
    tried = 0
    joined = 0
    skipped = []
    while queue and tried < MERGE_TRIES and joined < MERGE_LIMIT:
        fault = queue.popleft()
        if fault not in pending:
            continue
        tried += 1
        literals = []
        for number, value in cube.items():
            net = generator.encoder.good(generator.frame.net(generator.frame.instances[number].pins["Q"]))
            literals.append(net if value else -net)
        generator.sat_calls += 1
        result, solution = generator.solver.solve(targets[fault], assumptions + literals, MERGE_CONFLICTS)
        if result:
            cube.update(generator.cube(targets[fault], solution))
            generator.targeted.append(fault)
            joined += 1
        else:
            skipped.append(fault)
    queue.extendleft(reversed(skipped))


# A fault with no test under the pattern's values is proven untestable only
# where it has no test with the macro outputs and the TAP free, in either
# capture domain, and has no effect outside the scan flops
def prove(generator, target, tap_state):
    reach = target_reach(generator, target)
    if reach:
        return None
    for domain in ("core", "adc"):
        assumptions = generator.assumptions(tap_state[domain], {}, free=True)
        generator.sat_calls += 1
        result, _ = generator.solver.solve(target, assumptions, CONFLICT_LIMIT * 4)
        if result is not False:
            return None
    return ("UT", f"redundant: no test in one capture frame of either domain, macro outputs, TAP and "
                  f"synchronizer stages free ({SOLVER}, python-sat {pysat.__version__})", None)


def prove_faults(model, grade):
    """Proofs for the undetected faults of a grade, which it takes in place."""
    generator = Generator(model, 0)
    generator.fresh_solver()
    _, states, _ = protocol.tap_states(model.frame, ["core", "adc"])
    tap_state = {"core": states[0], "adc": states[1]}
    for fault in sorted(grade.classes):
        if grade.classes[fault][0] != "ND":
            continue
        target = Target(model.frame, grade.faults, fault, generator.scan_next)
        if not target.observers:
            continue
        proof = prove(generator, target, tap_state)
        if proof:
            grade.classes[fault] = proof
    generator.solver.close()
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
    parser.add_argument("--coverage", type=float, default=95.0)
    parser.add_argument("--chunk-size", type=int, default=CHUNK_SIZE)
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
