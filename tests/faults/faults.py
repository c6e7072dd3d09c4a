# ==============================================================================
# faults.py : stuck-at fault list, collapsing and classes
# ==============================================================================
"""Stuck-at fault list, collapsing and structural classes."""

import collections
import heapq
import itertools

from circuit import PAD_INPUT, PAD_OUTPUTS, PAD_SUPPLY, NO_FAULT_CELLS, macro_shape, truth_table, variables
from protocol import CAPTURE_PADS, evaluate_frame, scan_in_pad, set_constants, set_net

# Where an undetected fault's effect was seen
REACH_MACRO = 1
REACH_OUTPUT = 2
REACH_TAP = 4
REACH_SYNC = 8
REACH_FLOP = 16

CAUSES = [
    (REACH_MACRO, "observed only at macro input pins"),
    (REACH_SYNC, "observed only at a synchronizer first stage"),
    (REACH_TAP, "observed only through the TAP"),
    (REACH_OUTPUT, "observed only at primary outputs, which the bench does not strobe"),
    (REACH_FLOP, "reaches flop inputs, never captured with a known difference"),
]


class FaultList:
    """Every stuck-at fault of the signal pins, collapsed by equivalence."""

    def __init__(self, frame, scan):
        self.frame = frame
        self.scan = scan
        self.sites = []
        self.site_index = {}
        for number, instance in enumerate(frame.instances):
            if PAD_SUPPLY.match(instance.cell) or NO_FAULT_CELLS.match(instance.cell):
                continue
            for pin in sorted(instance.pins):
                if not instance.pins[pin]:
                    continue
                direction = frame.pin_direction(instance, pin)
                self.site_index[(number, pin)] = len(self.sites)
                self.sites.append((number, pin, direction))
        self.count = 2 * len(self.sites)
        self.parent = list(range(self.count))
        self.collapse()

    def fault(self, site, value):
        return 2 * site + value

    def describe(self, fault):
        number, pin, _ = self.sites[fault // 2]
        return f"{self.frame.instances[number].name}/{pin}", fault & 1

    def find(self, fault):
        while self.parent[fault] != fault:
            self.parent[fault] = self.parent[self.parent[fault]]
            fault = self.parent[fault]
        return fault

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[max(first, second)] = min(first, second)

    # Buffers and inverters, an input value that alone sets a cell's output,
    # and the driver and only load of a fanout-free net
    def collapse(self):
        frame = self.frame
        for number, instance in enumerate(frame.instances):
            cell = frame.library.get(instance.cell)
            if cell is None or cell.kind != "comb" or len(cell.outputs) != 1:
                continue
            out_pin, expression = next(iter(cell.outputs.items()))
            if (number, out_pin) not in self.site_index or not cell.inputs:
                continue
            out_site = self.site_index[(number, out_pin)]
            names = variables(expression)
            table = truth_table(expression, names)
            for position, name in enumerate(names):
                if (number, name) not in self.site_index:
                    continue
                in_site = self.site_index[(number, name)]
                for value in (0, 1):
                    rows = [table[row] for row in range(len(table)) if (row >> position) & 1 == value]
                    if len(set(rows)) == 1:
                        self.join(self.fault(in_site, value), self.fault(out_site, rows[0]))
        ports = set(frame.ports)
        for net, loads in frame.loads.items():
            if len(loads) != 1 or net not in frame.drivers or frame.net_names[net] in ports:
                continue
            driver = frame.drivers[net]
            if driver[0] is None:
                continue
            if driver not in self.site_index or loads[0] not in self.site_index:
                continue
            for value in (0, 1):
                self.join(self.fault(self.site_index[driver], value),
                          self.fault(self.site_index[loads[0]], value))
        self.groups = collections.defaultdict(list)
        for fault in range(self.count):
            self.groups[self.find(fault)].append(fault)
        self.representatives = sorted(self.groups)


# ------------------------------------------------------------------------------
# Chain links
# ------------------------------------------------------------------------------

def pass_through(frame, number):
    cell = frame.library.get(frame.instances[number].cell)
    if cell is None or cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
        return None
    pin, expression = next(iter(cell.outputs.items()))
    if expression == ("var", cell.inputs[0]):
        return cell.inputs[0], pin, 0
    if expression == ("not", ("var", cell.inputs[0])):
        return cell.inputs[0], pin, 1
    return None


# ------------------------------------------------------------------------------
# Protocol constants
# ------------------------------------------------------------------------------

# Values that hold in every shift and capture of the protocol: the bench's
# pads, the tie cells, the TAP flops that keep one value through every TAP
# step of the bench, and the synchronizer stages that settle the same for any
# load. scan_en changes between shift and capture and counts as unknown.
def protocol_constants(frame, scan, chunks, pads=None, extra_states=()):
    high = [0] * frame.size
    low = [0] * frame.size
    set_constants(frame, high, low, 1)
    for name, value in CAPTURE_PADS.items():
        if name != "scan_en" and (pads is None or name in pads):
            set_net(frame, high, low, name, value, 1)
    fixed = {}
    for chunk in chunks:
        for state in list(chunk.tap.visited) + list(extra_states):
            for number, bit in state.items():
                fixed.setdefault(number, set()).add(bit)
    for number, seen in fixed.items():
        if len(seen) == 1 and None not in seen:
            net = frame.net(frame.instances[number].pins["Q"])
            high[net], low[net] = (1, 0) if seen == {1} else (0, 1)
    evaluate_frame(frame, high, low, 1)
    scan_flops = set(scan.places)
    for number, node in frame.next_node.items():
        if number in scan_flops or number in fixed:
            continue
        if high[node] or low[node]:
            net = frame.net(frame.instances[number].pins["Q"])
            high[net], low[net] = high[node], low[node]
    evaluate_frame(frame, high, low, 1)
    return {net: (1 if high[net] else 0) for net in range(frame.size) if high[net] or low[net]}


def sensitive(node, position, constants):
    free = [index for index, net in enumerate(node.inputs) if net not in constants and index != position]
    values = {}
    for index, net in enumerate(node.inputs):
        if net in constants:
            values[index] = constants[net]
    for row in range(1 << len(free)):
        for bit, index in enumerate(free):
            values[index] = (row >> bit) & 1
        outputs = set()
        for value in (0, 1):
            values[position] = value
            arguments = []
            for index in range(len(node.inputs)):
                arguments += [values[index], 1 - values[index]]
            outputs.add(node.function(1, *arguments)[0])
        if len(outputs) == 2:
            return True
    return False


# Nets from which some path of sensitizable cells reaches a flop, a macro pin
# or an output under the protocol constants
def observable_nets(frame, constants):
    observable = set()
    for net, loads in frame.loads.items():
        for number, pin in loads:
            instance = frame.instances[number]
            cell = frame.library.get(instance.cell)
            if macro_shape(instance.cell) or (cell is not None and cell.kind == "ff"
                                              and frame.next_node.get(number) is None):
                observable.add(net)
    for name, direction in frame.ports.items():
        if direction == "output" and name in frame.net_index:
            observable.add(frame.net_index[name])
    for node in frame.order:
        if node.kind == "next":
            observable.add(node.index)
    for node in reversed(frame.order):
        if node.index not in observable:
            continue
        for position, net in enumerate(node.inputs):
            if net not in observable and sensitive(node, position, constants):
                observable.add(net)
    return observable


# ------------------------------------------------------------------------------
# Fault simulation
# ------------------------------------------------------------------------------

class Simulator:
    """Single-fault propagation over the fanout cone, all patterns of a chunk at once."""

    def __init__(self, frame, scan):
        self.frame = frame
        self.scan_next = {frame.next_node[number]: number for number in scan.places}
        self.sync_next = {index for number, index in frame.next_node.items() if number not in scan.places}
        self.reach = collections.defaultdict(int)
        for net, loads in frame.loads.items():
            for number, pin in loads:
                instance = frame.instances[number]
                if macro_shape(instance.cell):
                    self.reach[net] |= REACH_MACRO
                cell = frame.library.get(instance.cell)
                if cell is not None and cell.kind == "ff" and frame.next_node.get(number) is None:
                    self.reach[net] |= REACH_TAP
        for name, direction in frame.ports.items():
            if direction == "output" and name in frame.net_index:
                self.reach[frame.net_index[name]] |= REACH_OUTPUT
        self.level = frame.level
        self.nodes = frame.node_of_net
        self.next_capture = {index: frame.nodes_capture(index) for index in frame.next_node.values()}
        self.fanout = frame.fanout

    def run(self, high, low, mask, net=None, uses=(), value=0):
        """Stuck value on a whole net, or on the node inputs in uses; returns detected patterns and reach."""
        faulty_high = {}
        faulty_low = {}
        stuck = (mask, 0) if value else (0, mask)
        heap = []
        queued = set()
        reach = 0
        detected = 0
        if net is not None:
            if (high[net], low[net]) == stuck:
                return 0, 0
            faulty_high[net], faulty_low[net] = stuck
            reach |= self.reach.get(net, 0)
            for node in self.fanout.get(net, ()):
                if node.index not in queued:
                    queued.add(node.index)
                    heapq.heappush(heap, (self.level[node.index], node.index))
        forced = {}
        for node, position in uses:
            forced.setdefault(node.index, {})[position] = stuck
            if node.index not in queued:
                queued.add(node.index)
                heapq.heappush(heap, (self.level[node.index], node.index))
        if net is None and not uses:
            return 0, 0
        nodes = self.nodes
        while heap:
            _, index = heapq.heappop(heap)
            node = nodes[index]
            arguments = []
            pinned = forced.get(index)
            for position, source in enumerate(node.inputs):
                if pinned and position in pinned:
                    arguments += pinned[position]
                elif source in faulty_high:
                    arguments.append(faulty_high[source])
                    arguments.append(faulty_low[source])
                else:
                    arguments.append(high[source])
                    arguments.append(low[source])
            one, zero = node.function(mask, *arguments)
            good_one, good_zero = high[index], low[index]
            if one == good_one and zero == good_zero:
                continue
            faulty_high[index], faulty_low[index] = one, zero
            flop = self.scan_next.get(index)
            if flop is not None:
                reach |= REACH_FLOP
                detected |= (good_one & zero) | (good_zero & one)
                continue
            if index in self.sync_next:
                reach |= REACH_SYNC
                continue
            reach |= self.reach.get(index, 0)
            for user in self.fanout.get(index, ()):
                if user.index not in queued:
                    queued.add(user.index)
                    heapq.heappush(heap, (self.level[user.index], user.index))
        return detected, reach


def injection(frame, faults, fault):
    """The net or node inputs that a fault pins, or None for a pin outside the frame."""
    number, pin, direction = faults.sites[fault // 2]
    instance = frame.instances[number]
    net = frame.net(instance.pins[pin])
    if direction == "output":
        return net, ()
    uses = frame.input_pin_node.get((number, pin))
    if uses:
        return None, uses
    return None, None


def pin_reach(frame, faults, fault):
    number, pin, _ = faults.sites[fault // 2]
    instance = frame.instances[number]
    if macro_shape(instance.cell):
        return REACH_MACRO
    cell = frame.library.get(instance.cell)
    if cell is not None and cell.kind == "ff":
        return REACH_TAP if frame.next_node.get(number) is None else REACH_SYNC
    if instance.cell.startswith(PAD_OUTPUTS):
        return REACH_OUTPUT
    return 0


def cause_of(reach):
    for flag, text in CAUSES:
        if reach & flag:
            return text
    return None


def excited(high, low, net, value, mask):
    good = low[net] if value else high[net]
    return bool(good & mask)


def named_unit(frame, number):
    instance = frame.instances[number]
    if number in frame.clock_tree_cells:
        return "clock tree"
    if instance.cell == PAD_INPUT or instance.cell.startswith(PAD_OUTPUTS):
        return "pads"
    parts = instance.name.split("/")
    if parts[0] == "u_core" and len(parts) > 2:
        return "u_core/" + parts[1].split(".")[0]
    return None


# Synthesis names most cells without their hierarchy, so such a cell takes
# the unit of the logic it drives, or failing that of the logic driving it
def cell_units(frame):
    units = {}
    for number in range(len(frame.instances)):
        unit = named_unit(frame, number)
        if unit:
            units[number] = unit
    net_unit = {}
    for net, loads in frame.loads.items():
        for number, _ in loads:
            if number in units and frame.library.get(frame.instances[number].cell) is None \
                    or number in units and frame.library[frame.instances[number].cell].kind != "comb":
                net_unit.setdefault(net, units[number])
    for node in reversed(frame.order):
        if node.cell is None:
            continue
        unit = units.get(node.cell)
        if unit is None:
            for user in frame.fanout.get(node.index, ()):
                unit = units.get(user.cell) if user.kind == "cell" else net_unit.get(user.index)
                if unit is None and user.kind == "next":
                    unit = units.get(user.cell)
                if unit:
                    break
        if unit is None:
            unit = net_unit.get(node.index)
        if unit:
            units.setdefault(node.cell, unit)
            for net in node.inputs:
                net_unit.setdefault(net, unit)
    for node in frame.order:
        if node.cell is None or node.cell in units:
            continue
        for net in node.inputs:
            driver = frame.drivers.get(net)
            if driver and driver[0] is not None and driver[0] in units:
                units[node.cell] = units[driver[0]]
                break
    for number, instance in enumerate(frame.instances):
        units.setdefault(number, "u_core (top)" if instance.name.startswith("u_core/") else "chip top")
    return units


def grouped(items, size):
    iterator = iter(items)
    while True:
        batch = list(itertools.islice(iterator, size))
        if not batch:
            return
        yield batch


# ------------------------------------------------------------------------------
# Fault propagation with extra sources
# ------------------------------------------------------------------------------

def propagate(simulator, high, low, mask, net=None, uses=(), value=0, sources=None, held=None):
    """Faulty values of the fault's cone, with source nets of the faulty machine in sources.

    held maps a clock gate's capture node to the patterns in which its domain
    is not the one captured; a fault that opens such a gate there leaves the
    flops behind it unknown, since the bench pulses clk_core six times.
    Returns the detected patterns, the reach, the faulty values and the
    patterns in which a held gate was opened.
    """
    faulty_high = {}
    faulty_low = {}
    heap = []
    queued = set()
    reach = 0
    detected = 0
    opened = 0
    opened_at = {}
    level = simulator.level
    fanout = simulator.fanout

    def schedule(index):
        for user in fanout.get(index, ()):
            if user.index not in queued:
                queued.add(user.index)
                heapq.heappush(heap, (level[user.index], user.index))

    for source, (one, zero) in (sources or {}).items():
        if (one, zero) == (high[source], low[source]):
            continue
        faulty_high[source], faulty_low[source] = one, zero
        reach |= simulator.reach.get(source, 0)
        schedule(source)
    stuck = (mask, 0) if value else (0, mask)
    if net is not None and (high[net], low[net]) != stuck:
        faulty_high[net], faulty_low[net] = stuck
        reach |= simulator.reach.get(net, 0)
        schedule(net)
    forced = {}
    for node, position in uses or ():
        forced.setdefault(node.index, {})[position] = stuck
        if node.index not in queued:
            queued.add(node.index)
            heapq.heappush(heap, (level[node.index], node.index))
    nodes = simulator.nodes
    while heap:
        _, index = heapq.heappop(heap)
        node = nodes[index]
        arguments = []
        pinned = forced.get(index)
        for position, source in enumerate(node.inputs):
            if pinned and position in pinned:
                arguments += pinned[position]
            elif source in faulty_high:
                arguments.append(faulty_high[source])
                arguments.append(faulty_low[source])
            else:
                arguments.append(high[source])
                arguments.append(low[source])
        one, zero = node.function(mask, *arguments)
        if net is not None and index == net:
            one, zero = stuck
        if held and index in held:
            opening = held[index] & low[index] & ~zero
            if opening:
                opened |= opening
                opened_at[index] = opening
                one &= ~opening
                zero &= ~opening
        if opened_at and node.kind == "next":
            blind = opened_at.get(simulator.next_capture.get(index), 0)
            one &= ~blind
            zero &= ~blind
        good_one, good_zero = high[index], low[index]
        if one == good_one and zero == good_zero:
            continue
        faulty_high[index], faulty_low[index] = one, zero
        flop = simulator.scan_next.get(index)
        if flop is not None:
            reach |= REACH_FLOP
            detected |= (good_one & zero) | (good_zero & one)
            continue
        if index in simulator.sync_next:
            reach |= REACH_SYNC
            continue
        reach |= simulator.reach.get(index, 0)
        schedule(index)
    return detected, reach, faulty_high, faulty_low, opened


def changed(high, low, faulty_high, faulty_low, index, mask):
    if index not in faulty_high:
        return 0
    return ((faulty_high[index] ^ high[index]) | (faulty_low[index] ^ low[index])) & mask


# ------------------------------------------------------------------------------
# Clock faults
# ------------------------------------------------------------------------------

# Sinks below every clock net, each with the parity from that net and whether
# a clock gate lies between
def clock_sinks(frame):
    below = collections.defaultdict(list)
    for (number, pin), (clock, parity, gate) in frame.sink_clock.items():
        net = frame.net(frame.instances[number].pins[pin])
        flips = 0
        gated = False
        while net is not None:
            below[net].append((number, pin, flips, gated))
            driver = frame.drivers.get(net)
            if driver is None or driver[0] is None:
                break
            owner, out_pin = driver
            instance = frame.instances[owner]
            cell = frame.library.get(instance.cell)
            if instance.cell == PAD_INPUT:
                net = frame.net(instance.pins["pad"])
            elif cell is not None and cell.kind == "clock_gate":
                net = frame.net(instance.pins["CLK"])
                gated = True
            elif cell is not None and cell.kind == "comb" and len(cell.inputs) == 1 and owner in frame.clock_tree_cells:
                flips ^= cell.outputs[out_pin][0] == "not"
                net = frame.net(instance.pins[cell.inputs[0]])
            else:
                break
    return below


# The clock net a clock pin fault holds and the value it holds it at, or the
# sink that a clock pin of a flop, latch or macro stops
def clock_fault_site(frame, number, pin, value):
    instance = frame.instances[number]
    cell = frame.library.get(instance.cell)
    net = frame.net(instance.pins[pin])
    if frame.pin_direction(instance, pin) == "output":
        return net, value, False
    if (number, pin) in frame.sink_clock:
        return None, value, False
    if instance.cell == PAD_INPUT:
        return frame.net(instance.pins["p2c"]), value, False
    if cell is not None and cell.kind == "clock_gate" and pin == "CLK":
        return frame.net(instance.pins["GCLK"]), value, value == 1
    if cell is not None and cell.kind == "comb" and len(cell.outputs) == 1:
        out_pin, expression = next(iter(cell.outputs.items()))
        return frame.net(instance.pins[out_pin]), value ^ (expression[0] == "not"), False
    return None, value, False


# A clock fault is found by the shift where it stops a scan flop or holds a
# lockup latch opaque (GATE_N at 1)
def clock_flush(frame, below, scan_flops, latches, number, pin, value):
    net, held, unsure = clock_fault_site(frame, number, pin, value)
    if net is None:
        if number in scan_flops:
            return "clock stops a scan flop"
        if number in latches and pin == "GATE_N" and value == 1:
            return "clock holds a lockup latch opaque"
        return None
    sinks = below.get(net, ())
    if any(sink in scan_flops for sink, _, _, _ in sinks):
        return "clock stops a scan flop"
    for sink, sink_pin, flips, gated in sinks:
        if sink in latches and not gated and not unsure and held ^ flips == 1:
            return "clock holds a lockup latch opaque"
    return None


# ------------------------------------------------------------------------------
# Shift of the first two unloads
# ------------------------------------------------------------------------------

class ShiftFrame:
    """The frame in shift at every edge of the unloads of patterns 0 and 1 of chunk 0.

    Bit e of a word is the state before edge e of the unload of pattern 0,
    bit cycles + e that of pattern 1, which shifts in zeros as the bench does.
    Synchronizer stages and macro outputs are left unknown.
    """

    def __init__(self, frame, scan, chunk):
        self.frame = frame
        self.scan = scan
        cycles = scan.cycles
        self.cycles = cycles
        self.mask = (1 << (2 * cycles)) - 1
        high = [0] * frame.size
        low = [0] * frame.size
        set_constants(frame, high, low, self.mask)
        for name, value in CAPTURE_PADS.items():
            set_net(frame, high, low, name, value, self.mask)
        set_net(frame, high, low, "scan_en", 1, self.mask)
        for number, values in chunk.tap_values.items():
            net = frame.net(frame.instances[number].pins["Q"])
            one = zero = 0
            for phase in range(2):
                bit = values[phase] if phase < len(values) else None
                block = ((1 << cycles) - 1) << (phase * cycles)
                if bit == 1:
                    one |= block
                elif bit == 0:
                    zero |= block
            high[net], low[net] = one, zero
        self.position = {}
        phases = min(2, chunk.count)
        for chain, length in enumerate(scan.lengths):
            parities = scan.parities[chain]
            pad = frame.net_index[scan_in_pad(chain)]
            columns = []
            for phase in range(2):
                column = [0] * cycles
                if phase == 0 and chunk.count > 1:
                    incoming = chunk.loads[chain][1]
                    column = [0] * (cycles - length) + [incoming[length - 1 - shift] ^ parities[length - 1 - shift]
                                                        for shift in range(length)]
                columns.append(column)
                for edge in range(cycles):
                    if column[edge]:
                        high[pad] |= 1 << (phase * cycles + edge)
                    else:
                        low[pad] |= 1 << (phase * cycles + edge)
            responses = []
            for phase in range(phases):
                stored = []
                for position in range(length):
                    one, zero = chunk.observed(scan.flop_at[chain][position])
                    bit = 1 if one >> phase & 1 else 0 if zero >> phase & 1 else None
                    stored.append(None if bit is None else bit ^ parities[position])
                responses.append(stored)
            for position in range(length):
                number = scan.flop_at[chain][position]
                self.position[frame.next_node[number]] = (chain, position)
                net = frame.net(frame.instances[number].pins["Q"])
                ones = zeros = 0
                for phase in range(phases):
                    for edge in range(cycles):
                        if position >= edge:
                            path = responses[phase][position - edge]
                        else:
                            path = columns[phase][edge - 1 - position]
                        if path is None:
                            continue
                        if path ^ parities[position]:
                            ones |= 1 << (phase * cycles + edge)
                        else:
                            zeros |= 1 << (phase * cycles + edge)
                high[net], low[net] = ones, zeros
        evaluate_frame(frame, high, low, self.mask)
        self.high, self.low = high, low
        self.stat = {}
        for chain in range(len(scan.lengths)):
            port = frame.net_index.get(f"stat[{chain}]")
            if port is not None:
                self.stat[port] = chain

    # DF where the first edge at which the fault changes any scan flop puts a
    # known difference into a flop whose bit reaches stat within the unload
    # through flops the fault leaves alone, or where stat differs before it
    def detects(self, faulty_high, faulty_low):
        first = None
        changes = {}
        for index, (chain, position) in self.position.items():
            difference = changed(self.high, self.low, faulty_high, faulty_low, index, self.mask)
            if difference:
                changes[index] = difference
                lowest = (difference & -difference).bit_length() - 1
                first = lowest if first is None else min(first, lowest)
        for port, chain in self.stat.items():
            difference = changed(self.high, self.low, faulty_high, faulty_low, port, self.mask)
            known = difference & ((self.high[port] & faulty_low.get(port, 0))
                                  | (self.low[port] & faulty_high.get(port, 0)))
            while known:
                bit = (known & -known).bit_length() - 1
                if first is not None and bit > first:
                    break
                if bit % self.cycles < self.scan.lengths[chain]:
                    return "scan output differs at stat", 0
                known &= known - 1
        if first is None:
            return None, 0
        phase, edge = divmod(first, self.cycles)
        dirty = collections.defaultdict(int)
        for index in changes:
            chain, position = self.position[index]
            dirty[chain] = max(dirty[chain], position + 1)
        stat_dirty = {chain for port, chain in self.stat.items()
                      if changed(self.high, self.low, faulty_high, faulty_low, port, self.mask)}
        for index, difference in changes.items():
            if not difference >> first & 1:
                continue
            chain, position = self.position[index]
            known = (self.high[index] & faulty_low[index]) | (self.low[index] & faulty_high[index])
            if not known >> first & 1 or chain in stat_dirty:
                continue
            if position <= edge or dirty[chain] > position + 1:
                continue
            return "shift", 1 << first
        return None, 1 << first
