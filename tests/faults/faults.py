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
# Chain flush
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


# Faults that the chain flush finds: the shift path, the clocks of the scan
# flops and lockup latches, and the scan enable and reset values that stop
# the shift
def flush_faults(frame, scan, faults, constants):
    found = {}
    reasons = collections.Counter()

    def mark(number, pin, values, reason):
        site = faults.site_index.get((number, pin))
        if site is None:
            return
        for value in values:
            fault = faults.fault(site, value)
            if fault not in found:
                found[fault] = reason
                reasons[reason] += 1

    # Shift path from each scan-in pad to the head, and from Q to the next SCD
    scan_flops = set(scan.places)
    latches = set(frame.latches)
    heads = []
    for chain in range(len(scan.lengths)):
        pad_net = frame.net_index[scan_in_pad(chain)]
        for number, pin in frame.loads[pad_net]:
            heads.append((number, pin))
    starts = [frame.net(frame.instances[number].pins["Q"]) for number in sorted(scan_flops)]
    starts += [frame.net(frame.instances[number].pins["p2c"]) for number, pin in heads
               if frame.instances[number].cell == PAD_INPUT]
    for number, pin in heads:
        mark(number, pin, (0, 1), "shift path")
        if frame.instances[number].cell == PAD_INPUT:
            mark(number, "p2c", (0, 1), "shift path")
    for net in starts:
        driver = frame.drivers.get(net)
        stack = [(net, [])]
        while stack:
            current, path = stack.pop()
            for number, pin in frame.loads.get(current, ()):
                instance = frame.instances[number]
                step = pass_through(frame, number)
                if number in scan_flops and pin == "SCD":
                    for place in path + [(number, pin)] + ([driver] if driver else []):
                        mark(place[0], place[1], (0, 1), "shift path")
                elif step and step[0] == pin:
                    stack.append((frame.net(instance.pins[step[1]]), path + [(number, pin), (number, step[1])]))
                elif number in latches and pin == "D":
                    stack.append((frame.net(instance.pins["Q"]), path + [(number, pin), (number, "Q")]))

    # Scan outputs: from each stat pad back to a chain tail through at most
    # a few cells
    tails = {frame.net(frame.instances[scan.flop_at[chain][-1]].pins["Q"]): chain
             for chain in range(len(scan.lengths))}
    for chain in range(len(scan.lengths)):
        port = f"stat[{chain}]"
        if port not in frame.net_index:
            continue
        pad = frame.drivers.get(frame.net_index[port])
        if pad is None or pad[0] is None:
            continue
        mark(pad[0], "pad", (0, 1), "scan output")
        start = frame.net(frame.instances[pad[0]].pins["c2p"])
        mark(pad[0], "c2p", (0, 1), "scan output")
        parent = {start: None}
        queue = collections.deque([start])
        while queue:
            net = queue.popleft()
            if tails.get(net) == chain:
                mark(*frame.drivers[net], (0, 1), "scan output")
                while parent[net] is not None:
                    number, out_pin, pin, net = parent[net]
                    mark(number, out_pin, (0, 1), "scan output")
                    mark(number, pin, (0, 1), "scan output")
                break
            driver = frame.drivers.get(net)
            if driver is None or driver[0] is None or len(parent) > 200:
                continue
            number, out_pin = driver
            cell = frame.library.get(frame.instances[number].cell)
            if cell is None or cell.kind != "comb":
                continue
            for pin in cell.inputs:
                source = frame.net(frame.instances[number].pins[pin])
                if source not in parent:
                    parent[source] = (number, out_pin, pin, net)
                    queue.append(source)

    # Clock pins and the clock tree cells that reach a scan flop or latch
    shifting = scan_flops | latches
    reaches = set()
    useful_nets = set()
    for (number, pin), (clock, parity, gate) in frame.sink_clock.items():
        if number in shifting:
            mark(number, pin, (0, 1), "clock")
            useful_nets.add(frame.net(frame.instances[number].pins[pin]))
            while gate is not None:
                reaches.add(gate)
                gate = frame.gate_parent[gate]
    for gate in reaches:
        useful_nets.add(frame.net(frame.instances[gate].pins["CLK"]))
    stack = list(useful_nets)
    marked = set()
    while stack:
        net = stack.pop()
        if net in marked:
            continue
        marked.add(net)
        for other, pin in frame.loads.get(net, ()):
            if other in shifting or other in reaches:
                mark(other, pin, (0, 1), "clock")
        driver = frame.drivers.get(net)
        if driver is None or driver[0] is None:
            continue
        number, out_pin = driver
        mark(number, out_pin, (0, 1), "clock")
        instance = frame.instances[number]
        for pin in instance.pins:
            if frame.pin_direction(instance, pin) == "input" and frame.net(instance.pins[pin]) in frame.clock_nets:
                mark(number, pin, (0, 1), "clock")
                stack.append(frame.net(instance.pins[pin]))

    # Scan enable and reset: back from the SCE pins of the scan flops and the
    # gates in front of them, and from the reset pins, through every cell
    # input that alone holds the pin at its stopping value
    sce_pins = [(number, "SCE") for number in sorted(scan_flops | reaches)]
    reset_pins = [(number, "RESET_B") for number in sorted(shifting) if "RESET_B" in frame.instances[number].pins]
    for pins, reason in ((sce_pins, "scan enable"), (reset_pins, "reset")):
        stack = []
        for number, pin in pins:
            mark(number, pin, (0,), reason)
            stack.append((frame.net(frame.instances[number].pins[pin]), 1))
        seen = set()
        while stack:
            net, need = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = frame.drivers.get(net)
            if driver is None or driver[0] is None:
                continue
            number, out_pin = driver
            mark(number, out_pin, (1 - need,), reason)
            node = frame.node_of_net.get(net)
            if node is None or node.kind != "cell":
                continue
            for position, source in enumerate(node.inputs):
                for value in (0, 1):
                    if forces(node, position, value, 1 - need, constants):
                        mark(number, node.names[position], (value,), reason)
                        stack.append((source, 1 - value))
    return found, reasons


def forces(node, position, value, output, constants):
    free = [index for index, net in enumerate(node.inputs) if net not in constants and index != position]
    values = {index: constants[net] for index, net in enumerate(node.inputs) if net in constants}
    values[position] = value
    for row in range(1 << len(free)):
        for bit, index in enumerate(free):
            values[index] = (row >> bit) & 1
        arguments = []
        for index in range(len(node.inputs)):
            arguments += [values[index], 1 - values[index]]
        if node.function(1, *arguments)[0] != output:
            return False
    return True


# ------------------------------------------------------------------------------
# Protocol constants
# ------------------------------------------------------------------------------

# Values that hold in every shift and capture of the protocol: the bench's
# pads, the tie cells, the TAP flops that keep one value through every TAP
# step of the bench, and the synchronizer stages that settle the same for any
# load. scan_en changes between shift and capture and counts as unknown.
def protocol_constants(frame, scan, chunks):
    high = [0] * frame.size
    low = [0] * frame.size
    set_constants(frame, high, low, 1)
    for name, value in CAPTURE_PADS.items():
        if name != "scan_en":
            set_net(frame, high, low, name, value, 1)
    fixed = {}
    for chunk in chunks:
        for state in chunk.tap.visited:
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
