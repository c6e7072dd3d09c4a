# ==============================================================================
# protocol.py : good machine of the scan capture pattern runs
# ==============================================================================
"""Good machine of the scan capture pattern runs."""

import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "netlist"))

import netsim  # noqa: E402
import patterns  # noqa: E402
from circuit import ModelError, compile_dual_rail, evaluate, macro_ports, macro_shape, variables  # noqa: E402

# ------------------------------------------------------------------------------
# Bench values
# ------------------------------------------------------------------------------

# Pads in capture, as pattern_tb.sv leaves them after its TAP steps. The
# scan inputs keep the word of the last shift and are set per pattern.
CAPTURE_PADS = {"rst_n": 1, "trst_n": 1, "pps_in": 0, "adc_ovr_i": 0, "adc_ovr_q": 0, "spi_sclk": 0,
                "spi_cs_n": 1, "spi_mosi": 0, "tms": 0, "tdi": 0, "test_mode": 1, "scan_en": 0}
for _bit in range(4, 12):
    CAPTURE_PADS[f"adc_i[{_bit}]"] = 0
    CAPTURE_PADS[f"adc_q[{_bit}]"] = 0

IR_SCAN_CFG = 0b1010
SCAN_CFG_VALUES = {"core": 0b100, "adc": 0b101}


def use_chain_count(count):
    # The netlist helpers read the chain count from module globals
    netsim.CHAINS = count
    patterns.CHAINS = count


def scan_in_pad(chain):
    return patterns.scan_in_port(chain)


# ------------------------------------------------------------------------------
# Dual-rail words
# ------------------------------------------------------------------------------

def word(bits):
    high = low = 0
    for index, bit in enumerate(bits):
        if bit == 1:
            high |= 1 << index
        elif bit == 0:
            low |= 1 << index
    return high, low


def bit_of(high, low, index):
    if (high >> index) & 1:
        return 1
    if (low >> index) & 1:
        return 0
    return None


def evaluate_frame(frame, high, low, mask, nodes=None):
    for node in (frame.order if nodes is None else nodes):
        arguments = []
        for net in node.inputs:
            arguments.append(high[net])
            arguments.append(low[net])
        high[node.index], low[node.index] = node.function(mask, *arguments)


def set_constants(frame, high, low, mask):
    high[frame.constant_nets[1]], low[frame.constant_nets[1]] = mask, 0
    high[frame.constant_nets[0]], low[frame.constant_nets[0]] = 0, mask


def set_net(frame, high, low, name, value, mask):
    net = frame.net_index.get(name)
    if net is None:
        return
    high[net], low[net] = (mask, 0) if value else (0, mask)


# ------------------------------------------------------------------------------
# Chains and loads
# ------------------------------------------------------------------------------

class Scan:
    """Chains of the netlist and the flop of each chain position."""

    def __init__(self, frame, text, chain_report):
        rows = netsim.read_chains(chain_report)
        self.chains = patterns.trace_chains(patterns.Netlist(text), rows)
        self.lengths = [len(trace["positions"]) for trace in self.chains]
        self.cycles = max(self.lengths)
        self.instance = {instance.name: number for number, instance in enumerate(frame.instances)}
        self.places = {}
        for chain, trace in enumerate(self.chains):
            for position, (flop, domain, parity) in enumerate(trace["positions"]):
                self.places[self.instance[flop]] = (chain, position, parity)
        scan = {number for number in frame.flops
                if frame.instances[number].cell.startswith("sg13g2_sdf")}
        if set(self.places) != scan:
            raise ModelError(f"{len(self.places)} flops on the chains, {len(scan)} scan flops")
        self.flop_at = [[self.instance[flop] for flop, _, _ in trace["positions"]] for trace in self.chains]
        self.parities = [[parity for _, _, parity in trace["positions"]] for trace in self.chains]


def load_of(pattern, chain, length):
    if "loads" in pattern:
        return pattern["loads"][chain]
    return patterns.pattern_bits(pattern, chain, length)


# ------------------------------------------------------------------------------
# Macro contents
# ------------------------------------------------------------------------------

GAIN_START = 79591
ARCTANGENTS = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304,
               652, 326, 163, 81]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def scale_down(value):
    rounded = signed(value + 2, 20) >> 2
    return 0x7FFF if rounded > 32767 else 0x8000 if rounded < -32768 else rounded & 0xFFFF


# The twiddle builder's sixteen CORDIC steps in the widths of its registers
def twiddle_table():
    table = []
    for entry in range(256):
        x, y, z = GAIN_START, 0, entry << 14
        for step in range(16):
            x_shifted, y_shifted = signed(x, 20) >> step, signed(y, 20) >> step
            if not (z >> 23) & 1:
                x, y, z = x - y_shifted, y + x_shifted, z - ARCTANGENTS[step]
            else:
                x, y, z = x + y_shifted, y - x_shifted, z + ARCTANGENTS[step]
            x, y, z = signed(x, 20), signed(y, 20), z & 0xFFFFFF
        table.append((scale_down(x) << 16) | scale_down(y))
    return table


class MacroPort:
    def __init__(self, frame, number, port, words, width):
        instance = frame.instances[number]
        self.name = f"{instance.name}/{port}"
        self.instance = instance.name
        self.port = port
        bits = max(1, (words - 1).bit_length())

        def nets(pin, count):
            found = []
            for bit in range(count):
                name = instance.pins.get(f"{pin}[{bit}]")
                if name is None:
                    raise ModelError(f"{instance.name}: pin {pin}[{bit}] is not connected")
                found.append(frame.net(name))
            return found

        def single(pin):
            name = instance.pins.get(pin)
            if not name:
                raise ModelError(f"{instance.name}: pin {pin} is not connected")
            return frame.net(name)

        self.address = nets(f"{port}_ADDR", bits)
        self.data_in = nets(f"{port}_DIN", width)
        self.mask = nets(f"{port}_BM", width)
        self.data_out = nets(f"{port}_DOUT", width)
        self.enable = single(f"{port}_MEN")
        self.write = single(f"{port}_WEN")
        self.read = single(f"{port}_REN")
        self.bist = single(f"{port}_BIST_EN")
        sink = frame.sink_clock.get((number, f"{port}_CLK"))
        if sink is None:
            raise ModelError(f"{instance.name}: {port}_CLK is not reached from a clock pad")
        self.clock = frame.gate_capture[sink[2]]
        self.domain = sink[0]


class Macro:
    def __init__(self, frame, number):
        instance = frame.instances[number]
        self.shape = macro_shape(instance.cell)
        self.name = instance.name
        self.words = self.shape[1]
        self.ports = [MacroPort(frame, number, port, self.shape[1], self.shape[2])
                      for port in macro_ports(self.shape)]


# MBIST leaves every word and every read output at 0, and the twiddle builder
# then writes its table into both twiddle banks
def mbist_contents(macro):
    if "twiddle_bank" in macro.name:
        return list(twiddle_table()) + [0] * (macro.words - 256)
    return [0] * macro.words


# ------------------------------------------------------------------------------
# TAP steps
# ------------------------------------------------------------------------------

def tap_ir(value):
    steps = [(1, 0), (1, 0), (0, 0), (0, 0)]
    steps += [(int(index == 3), (value >> index) & 1) for index in range(4)]
    return steps + [(1, 0), (0, 0)]


def tap_dr(length, value):
    steps = [(1, 0), (0, 0), (0, 0)]
    steps += [(int(index == length - 1), (value >> index) & 1) for index in range(length)]
    return steps + [(1, 0), (0, 0)]


def scan_cfg_write(value):
    return tap_ir(IR_SCAN_CFG) + tap_dr(3, value) + tap_dr(3, value)


class Tap:
    """TAP flops through trst_n and the SCAN_CFG writes of the bench."""

    def __init__(self, frame):
        self.frame = frame
        self.flops = [number for number in frame.flops
                      if frame.sink_clock[(number, frame.library[frame.instances[number].cell].clock)][0] == "tck"]
        cone = set()
        stack = []
        for number in self.flops:
            instance = frame.instances[number]
            cell = frame.library[instance.cell]
            for pin in cell.inputs:
                if pin != cell.clock:
                    stack.append(frame.net(instance.pins[pin]))
        while stack:
            net = stack.pop()
            node = frame.node_of_net.get(net)
            if node is None or net in cone:
                continue
            cone.add(net)
            stack.extend(node.inputs)
        self.nodes = [node for node in frame.order if node.index in cone]
        self.high = [0] * frame.size
        self.low = [0] * frame.size
        set_constants(frame, self.high, self.low, 1)
        for name, value in CAPTURE_PADS.items():
            set_net(frame, self.high, self.low, name, value, 1)
        set_net(frame, self.high, self.low, "scan_en", 1, 1)
        self.visited = []

    def q(self, number):
        return self.frame.net(self.frame.instances[number].pins["Q"])

    def settle(self):
        evaluate_frame(self.frame, self.high, self.low, 1, self.nodes)

    def next_value(self, number):
        instance = self.frame.instances[number]
        cell = self.frame.library[instance.cell]
        values = {}
        for pin in cell.inputs:
            if pin != cell.clock:
                values[pin] = bit_of(self.high[self.frame.net(instance.pins[pin])],
                                     self.low[self.frame.net(instance.pins[pin])], 0)
        if cell.clear is not None and three_valued(cell.clear, values) == 1:
            return 0
        return three_valued(cell.next_state, values)

    def clear(self):
        self.settle()
        for number in self.flops:
            instance = self.frame.instances[number]
            cell = self.frame.library[instance.cell]
            values = {pin: bit_of(self.high[self.frame.net(instance.pins[pin])],
                                  self.low[self.frame.net(instance.pins[pin])], 0)
                      for pin in cell.inputs if pin != cell.clock}
            if cell.clear is not None and three_valued(cell.clear, values) == 1:
                self.high[self.q(number)], self.low[self.q(number)] = 0, 1

    def edge(self, inverted):
        self.settle()
        updates = []
        for number in self.flops:
            cell = self.frame.library[self.frame.instances[number].cell]
            if self.frame.sink_clock[(number, cell.clock)][1] == inverted:
                updates.append((number, self.next_value(number)))
        for number, value in updates:
            net = self.q(number)
            self.high[net], self.low[net] = (1, 0) if value == 1 else (0, 1) if value == 0 else (0, 0)
        self.visited.append(self.state())

    def cycle(self, tms, tdi):
        set_net(self.frame, self.high, self.low, "tms", tms, 1)
        set_net(self.frame, self.high, self.low, "tdi", tdi, 1)
        self.edge(1)
        self.edge(0)

    # trst_n low with TMS high, then two steps with TMS high and one low
    def reset(self):
        for number in self.flops:
            self.high[self.q(number)] = self.low[self.q(number)] = 0
        set_net(self.frame, self.high, self.low, "tms", 1, 1)
        set_net(self.frame, self.high, self.low, "trst_n", 0, 1)
        self.clear()
        self.visited.append(self.state())
        set_net(self.frame, self.high, self.low, "trst_n", 1, 1)
        for tms in (1, 1, 0):
            self.cycle(tms, 0)

    def write(self, value):
        for tms, tdi in scan_cfg_write(value):
            self.cycle(tms, tdi)

    def state(self):
        return {number: bit_of(self.high[self.q(number)], self.low[self.q(number)], 0) for number in self.flops}


def three_valued(expression, values):
    unknown = [name for name in values if values[name] is None]
    results = set()
    for row in range(1 << len(unknown)):
        trial = dict(values)
        for index, name in enumerate(unknown):
            trial[name] = (row >> index) & 1
        results.add(evaluate(expression, trial))
        if len(results) > 1:
            return None
    return results.pop()


# TAP flop values at each capture of a chunk, which starts from trst_n
def tap_states(frame, domains):
    tap = Tap(frame)
    tap.reset()
    selected = "core"
    states = [tap.state()]
    for domain in domains:
        if domain != selected:
            tap.write(SCAN_CFG_VALUES[domain])
            selected = domain
        states.append(tap.state())
    return tap, states[1:], states[:-1]


# ------------------------------------------------------------------------------
# Good machine
# ------------------------------------------------------------------------------

class Chunk:
    """Patterns that run after one MBIST step, evaluated bit-parallel."""

    def __init__(self, frame, scan, chunk_patterns, first_index=0):
        self.frame = frame
        self.scan = scan
        self.patterns = chunk_patterns
        self.count = len(chunk_patterns)
        self.mask = (1 << self.count) - 1
        self.first_index = first_index
        self.macros = [Macro(frame, number) for number in frame.macros]
        self.nonscan = [number for number in frame.flops if number not in scan.places]
        self.loads = [[load_of(pattern, chain, length) for pattern in chunk_patterns]
                      for chain, length in enumerate(scan.lengths)]

    def scan_word(self, chain, position, shifted):
        length = self.scan.lengths[chain]
        parities = self.scan.parities[chain]
        bits = []
        for load in self.loads[chain]:
            if not shifted:
                bits.append(load[position])
            elif position < length - 1:
                bits.append(load[position + 1] ^ parities[position + 1] ^ parities[position])
            elif length < self.scan.cycles:
                bits.append(parities[position])
            else:
                bits.append(None)
        return word(bits)

    def sources(self, shifted):
        frame = self.frame
        mask = self.mask
        high = [0] * frame.size
        low = [0] * frame.size
        set_constants(frame, high, low, mask)
        for name, value in CAPTURE_PADS.items():
            set_net(frame, high, low, name, value, mask)
        if shifted:
            set_net(frame, high, low, "scan_en", 1, mask)
        for chain, length in enumerate(self.scan.lengths):
            pad = frame.net_index.get(scan_in_pad(chain))
            if pad is None:
                raise ModelError(f"scan input {scan_in_pad(chain)} is not in the netlist")
            parity = self.scan.parities[chain][0]
            high[pad], low[pad] = word([load[0] ^ parity for load in self.loads[chain]])
            for position in range(length):
                net = frame.net(frame.instances[self.scan.flop_at[chain][position]].pins["Q"])
                high[net], low[net] = self.scan_word(chain, position, shifted)
        for number, values in (self.shift_tap_values if shifted else self.tap_values).items():
            net = frame.net(frame.instances[number].pins["Q"])
            high[net], low[net] = word(values)
        return high, low

    def run(self):
        frame = self.frame
        domains = [pattern["domain"] for pattern in self.patterns]
        # The SCAN_CFG write comes after the load, so the shift sees the TAP
        # as the pattern before left it
        self.tap, states, shift_states = tap_states(frame, domains)
        self.tap_values = {number: [state[number] for state in states] for number in self.tap.flops}
        self.shift_tap_values = {number: [state[number] for state in shift_states] for number in self.tap.flops}

        # Synchronizer first stages take their D at the last shift edge
        high, low = self.sources(shifted=True)
        evaluate_frame(frame, high, low, self.mask)
        self.shift_high, self.shift_low = high, low
        self.domain_masks = {name: sum(1 << index for index, domain in enumerate(domains) if domain == name)
                             for name in ("core", "adc")}
        self.sync_values = {}
        for number in self.nonscan:
            if number in self.tap_values:
                continue
            node = frame.next_node.get(number)
            if node is None:
                raise ModelError(f"{frame.instances[number].name}: no next state")
            self.sync_values[number] = (high[node], low[node])

        # Capture, first with the macro outputs unknown
        high, low = self.sources(shifted=False)
        for number, (one, zero) in self.sync_values.items():
            net = frame.net(frame.instances[number].pins["Q"])
            high[net], low[net] = one, zero
        base = (list(high), list(low))
        evaluate_frame(frame, high, low, self.mask)
        self.macro_sequence(high, low)
        high, low = base
        for net, (one, zero) in self.macro_outputs.items():
            high[net], low[net] = one, zero
        evaluate_frame(frame, high, low, self.mask)
        for macro in self.macros:
            for port in macro.ports:
                for net in [port.enable, port.write, port.read] + port.address + port.data_in:
                    if (high[net], low[net]) != self.first_pass[net]:
                        raise ModelError(f"{port.name}: an input pin depends on a macro output")
        self.high, self.low = high, low
        self.macro_of_net = {}
        for macro in self.macros:
            for port in macro.ports:
                for net in [port.enable, port.write, port.read, port.bist, port.clock] + port.address \
                        + port.data_in + port.mask:
                    self.macro_of_net.setdefault(net, set()).add(macro.name)
        self.source_values = {net: (high[net], low[net]) for net in range(frame.size)
                              if net not in frame.node_of_net}
        return self

    # Each port's read output keeps the word of its last read; reads see the
    # array before the writes of the same edge
    def macro_sequence(self, high, low):
        self.first_pass = {}
        self.macro_outputs = {}
        self.collisions = []
        for macro in self.macros:
            for port in macro.ports:
                for net in [port.enable, port.write, port.read] + port.address + port.data_in:
                    self.first_pass[net] = (high[net], low[net])
        for macro in self.macros:
            array = mbist_contents(macro)
            outputs = {port.port: 0 for port in macro.ports}
            seen = {port.port: [] for port in macro.ports}
            for index in range(self.count):
                for port in macro.ports:
                    seen[port.port].append(outputs[port.port])
                reads, writes = [], []
                for port in macro.ports:
                    clocked = bit_of(high[port.clock], low[port.clock], index)
                    if clocked == 0:
                        continue
                    enable = bit_of(high[port.enable], low[port.enable], index)
                    if clocked is None or enable is None:
                        raise ModelError(f"{port.name}: clock or enable unknown in pattern "
                                         f"{self.first_index + index}")
                    if not enable:
                        continue
                    bist = bit_of(high[port.bist], low[port.bist], index)
                    if bist != 0:
                        raise ModelError(f"{port.name}: BIST_EN not 0 at a capture")
                    values = [bit_of(high[net], low[net], index)
                              for net in [port.write, port.read] + port.address + port.data_in + port.mask]
                    if None in values:
                        raise ModelError(f"{port.name}: unknown pin at an access in pattern "
                                         f"{self.first_index + index}")
                    write, read = values[0], values[1]
                    address = sum(bit << place for place, bit in enumerate(values[2:2 + len(port.address)]))
                    data = values[2 + len(port.address):2 + len(port.address) + len(port.data_in)]
                    if not all(values[2 + len(port.address) + len(port.data_in):]):
                        raise ModelError(f"{port.name}: a byte mask bit is not 1")
                    data = sum(bit << place for place, bit in enumerate(data))
                    if address >= macro.words:
                        raise ModelError(f"{port.name}: address {address} past the array")
                    if write:
                        writes.append((port, address, data, read))
                    elif read:
                        reads.append((port, address))
                for port, address in reads:
                    collided = any(address == target for _, target, _, _ in writes)
                    if collided:
                        self.collisions.append((self.first_index + index, macro.name, address))
                    outputs[port.port] = None if collided else array[address]
                for port, address, data, read in writes:
                    array[address] = data
                    if read:
                        outputs[port.port] = data
            for port in macro.ports:
                for bit, net in enumerate(port.data_out):
                    values = [None if value is None else (value >> bit) & 1 for value in seen[port.port]]
                    self.macro_outputs[net] = word(values)

    def observed(self, number):
        node = self.frame.next_node[number]
        return self.high[node], self.low[node]


# ------------------------------------------------------------------------------
# Reference unload
# ------------------------------------------------------------------------------

def reference_values(scan, reference_dir, chunk_patterns):
    plan = patterns.read_plan(reference_dir)
    phases = patterns.read_unload(reference_dir, plan)
    if len(plan["patterns"]) != len(chunk_patterns):
        raise ModelError(f"{reference_dir}: {len(plan['patterns'])} patterns, the set has {len(chunk_patterns)}")
    for chain, trace in enumerate(plan["chains"]):
        ours = [flop for flop, _, _ in scan.chains[chain]["positions"]]
        if [flop for flop, _, _ in trace["positions"]] != ours:
            raise ModelError(f"{reference_dir}: chain {chain} differs from the traced netlist")
    values = {}
    for chain, length in enumerate(scan.lengths):
        parities = scan.parities[chain]
        for position in range(length):
            shift = length - 1 - position
            bits = []
            for phase in range(len(chunk_patterns)):
                seen = phases[phase + 1][shift][chain]
                bits.append(None if seen in "xz" else int(seen) ^ parities[position] ^ parities[-1])
            values[scan.flop_at[chain][position]] = word(bits)
    return plan, values


def compare(chunk, reference):
    differences = []
    for number, (want_high, want_low) in reference.items():
        got_high, got_low = chunk.observed(number)
        wrong = (want_high & ~got_high) | (want_low & ~got_low)
        if wrong:
            differences.append((number, wrong, want_high, got_high, got_low))
    return differences


# A top-up set in chunks, each of which runs after its own MBIST step
def topup_chunks(path, lengths):
    chunks = collections.OrderedDict()
    for pattern in patterns.read_pattern_set(path):
        if pattern["load"] != "explicit" or pattern["chunk"] == 0:
            raise ModelError(f"{path}: pattern {pattern['index']} is no explicit load of a top-up chunk")
        if pattern["lengths"] != lengths:
            raise ModelError(f"{path}: lengths {pattern['lengths']} differ from the traced chains {lengths}")
        chunks.setdefault(pattern["chunk"], []).append(pattern)
    return list(chunks.values())


def chain_word(bits):
    return sum(bit << position for position, bit in enumerate(bits))


# ------------------------------------------------------------------------------
# Faulty TAP machines
# ------------------------------------------------------------------------------

IR_MBIST_RUN = 0b1000
IR_MBIST_STATUS = 0b1001
MBIST_STATUS_BITS = 48


def mbist_step_sequence():
    steps = [(1, 0)] * 5 + [(0, 0)] + tap_ir(IR_MBIST_RUN) + [(0, 0)] * 3 + tap_ir(IR_MBIST_STATUS)
    read = tap_dr(MBIST_STATUS_BITS, 0)
    return steps, read


class TapSet:
    """The TAP of many machines at once: bit 0 is the good machine, bit i the fault of entry i."""

    def __init__(self, frame):
        self.frame = frame
        tap = Tap(frame)
        self.flops = tap.flops
        self.flop_set = set(self.flops)
        tdo = frame.net_index.get("tdo")
        driver = frame.drivers.get(tdo) if tdo is not None else None
        if self.flops and (driver is None or driver[0] is None):
            raise ModelError("tdo has no pad driver")
        cone = {node.index for node in tap.nodes}
        stack = []
        self.tdo_pad = self.tdo_data = None
        if driver is not None and driver[0] is not None:
            self.tdo_pad = driver[0]
            pad = frame.instances[self.tdo_pad]
            self.tdo_data = frame.net(pad.pins["c2p"])
            self.tdo_enable = frame.net(pad.pins["c2p_en"]) if pad.pins.get("c2p_en") else frame.constant_nets[1]
            stack = [self.tdo_data, self.tdo_enable]
        while stack:
            net = stack.pop()
            node = frame.node_of_net.get(net)
            if node is None or net in cone:
                continue
            cone.add(net)
            stack.extend(node.inputs)
        self.nodes = [node for node in frame.order if node.index in cone]
        self.nets = set(cone)
        for node in self.nodes:
            self.nets.update(node.inputs)
        self.next_functions = {}
        for number in self.flops:
            instance = frame.instances[number]
            cell = frame.library[instance.cell]
            expression = cell.next_state
            if cell.clear is not None:
                expression = ("and", ("not", cell.clear), expression)
            names = variables(expression)
            clear = compile_dual_rail(cell.clear, variables(cell.clear)) if cell.clear is not None else None
            self.next_functions[number] = (names, compile_dual_rail(expression, names), cell.clear and
                                           variables(cell.clear), clear)
        self.entries = []
        self.net_force = {}
        self.pin_force = {}
        self.flop_force = {}
        self.stopped = collections.defaultdict(int)
        self.tdo_force = None

    # Each entry is one machine: ('net', net), ('pin', node, position),
    # ('flop', number, pin), ('stop', flops), ('enable',) or ('pad',)
    def add(self, kind, value, *where):
        bit = 1 << (len(self.entries) + 1)
        self.entries.append((kind, value) + where)

        def force(table, key):
            ones, zeros = table.get(key, (0, 0))
            table[key] = (ones | bit, zeros) if value else (ones, zeros | bit)

        if kind == "net":
            force(self.net_force, where[0])
        elif kind == "pin":
            force(self.pin_force, (where[0], where[1]))
        elif kind == "flop":
            force(self.flop_force, (where[0], where[1]))
        elif kind == "stop":
            for number in where[0]:
                self.stopped[number] |= bit
        elif kind == "enable":
            force(self.pin_force, ("enable",))
        elif kind == "pad":
            force(self.pin_force, ("pad",))
        return len(self.entries)

    def start(self):
        self.all = (1 << (len(self.entries) + 1)) - 1
        self.high = [0] * self.frame.size
        self.low = [0] * self.frame.size
        set_constants(self.frame, self.high, self.low, self.all)
        for name, value in CAPTURE_PADS.items():
            self.set_pad(name, value)
        self.set_pad("scan_en", 1)
        for number in self.flops:
            self.put(self.q(number), 0, 0)

    def q(self, number):
        return self.frame.net(self.frame.instances[number].pins["Q"])

    def put(self, net, one, zero):
        forced = self.net_force.get(net)
        if forced:
            one, zero = (one & ~forced[1]) | forced[0], (zero & ~forced[0]) | forced[1]
        self.high[net], self.low[net] = one, zero

    def set_pad(self, name, value):
        net = self.frame.net_index.get(name)
        if net is not None:
            self.put(net, self.all if value else 0, 0 if value else self.all)

    def settle(self):
        high, low = self.high, self.low
        for node in self.nodes:
            arguments = []
            for position, net in enumerate(node.inputs):
                one, zero = high[net], low[net]
                forced = self.pin_force.get((node.index, position))
                if forced:
                    one, zero = (one & ~forced[1]) | forced[0], (zero & ~forced[0]) | forced[1]
                arguments.append(one)
                arguments.append(zero)
            one, zero = node.function(self.all, *arguments)
            self.put(node.index, one, zero)

    def flop_inputs(self, number, names):
        instance = self.frame.instances[number]
        arguments = []
        for name in names:
            net = self.frame.net(instance.pins[name]) if name != "IQ" else self.q(number)
            one, zero = self.high[net], self.low[net]
            forced = self.flop_force.get((number, name))
            if forced:
                one, zero = (one & ~forced[1]) | forced[0], (zero & ~forced[0]) | forced[1]
            arguments += [one, zero]
        return arguments

    def clear(self):
        self.settle()
        for number in self.flops:
            _, _, names, function = self.next_functions[number]
            if function is None:
                continue
            one, zero = function(self.all, *self.flop_inputs(number, names))
            net = self.q(number)
            unknown = self.all & ~(one | zero)
            self.put(net, self.high[net] & ~one & ~unknown, self.low[net] | one)

    def edge(self, inverted):
        self.settle()
        updates = []
        for number in self.flops:
            cell = self.frame.library[self.frame.instances[number].cell]
            if self.frame.sink_clock[(number, cell.clock)][1] != inverted:
                continue
            names, function, _, _ = self.next_functions[number]
            one, zero = function(self.all, *self.flop_inputs(number, names))
            keep = self.stopped.get(number, 0)
            net = self.q(number)
            updates.append((net, (one & ~keep) | (self.high[net] & keep), (zero & ~keep) | (self.low[net] & keep)))
        for net, one, zero in updates:
            self.put(net, one, zero)

    # tdo as the tester reads it before the rising edge: (ones, zeros, floating)
    def tdo(self):
        if self.tdo_data is None:
            return 0, 0, 0
        one, zero = self.high[self.tdo_data], self.low[self.tdo_data]
        forced = self.pin_force.get(("pad",))
        enable_one, enable_zero = self.high[self.tdo_enable], self.low[self.tdo_enable]
        forced_enable = self.pin_force.get(("enable",))
        if forced_enable:
            enable_one = (enable_one & ~forced_enable[1]) | forced_enable[0]
            enable_zero = (enable_zero & ~forced_enable[0]) | forced_enable[1]
        seen = (one & enable_one, zero & enable_one, enable_zero)
        if forced:
            seen = ((seen[0] & ~forced[1]) | forced[0], (seen[1] & ~forced[0]) | forced[1],
                    seen[2] & ~(forced[0] | forced[1]))
        return seen

    def cycle(self, tms, tdi, sample=False):
        self.set_pad("tms", tms)
        self.set_pad("tdi", tdi)
        self.edge(1)
        seen = None
        if sample:
            self.settle()
            seen = self.tdo()
        self.edge(0)
        return seen

    # Machines whose tdo differs from the good one with both values known
    def differing(self, seen):
        one, zero, floating = seen
        if one & 1:
            return (zero | floating) & ~1
        if zero & 1:
            return (one | floating) & ~1
        if floating & 1:
            return (one | zero) & ~1
        return 0

    def reset(self):
        for number in self.flops:
            self.put(self.q(number), 0, 0)
        self.set_pad("tms", 1)
        self.set_pad("trst_n", 0)
        self.clear()
        self.set_pad("trst_n", 1)
        for tms in (1, 1, 0):
            self.cycle(tms, 0)

    def mbist_step(self):
        self.start()
        for number in self.flops:
            self.put(self.q(number), 0, 0)
        self.set_pad("trst_n", 0)
        self.clear()
        self.set_pad("trst_n", 1)
        states = [self.state()]
        steps, read = mbist_step_sequence()
        for tms, tdi in steps:
            self.cycle(tms, tdi)
            states.append(self.state())
        failed = 0
        for position, (tms, tdi) in enumerate(read):
            seen = self.cycle(tms, tdi, sample=3 <= position < 3 + MBIST_STATUS_BITS)
            if seen is not None:
                failed |= self.differing(seen)
            states.append(self.state())
        return failed, states

    def write(self, value):
        failed = 0
        steps = tap_ir(IR_SCAN_CFG) + tap_dr(3, value)
        for tms, tdi in steps:
            self.cycle(tms, tdi)
        for position, (tms, tdi) in enumerate(tap_dr(3, value)):
            seen = self.cycle(tms, tdi, sample=3 <= position < 6)
            if seen is not None:
                failed |= self.differing(seen)
        return failed

    def state(self):
        return {number: (self.high[self.q(number)], self.low[self.q(number)]) for number in self.flops}

    # TAP words at each capture and in each shift, and the first read-back
    # that fails, for every machine of a chunk
    def chunk(self, domains):
        self.start()
        self.reset()
        selected = "core"
        captures, shifts = [], []
        state = self.state()
        failed_at = {}
        for index, domain in enumerate(domains):
            shifts.append(state)
            if domain != selected:
                failed = self.write(SCAN_CFG_VALUES[domain])
                selected = domain
                for bit in range(1, len(self.entries) + 1):
                    if failed >> bit & 1 and bit not in failed_at:
                        failed_at[bit] = index
            state = self.state()
            captures.append(state)
        return captures, shifts, failed_at


# ------------------------------------------------------------------------------
# Faulty macro contents
# ------------------------------------------------------------------------------

# Read outputs of one macro in a faulty machine, whose pin words come from
# value_of. Words are (ones, zeros) pairs, so an unknown pin leaves unknown
# bits or, for an unknown address or access, the whole array unknown.
def faulty_macro_outputs(chunk, macro, value_of):
    width = macro.shape[2]
    full = (1 << width) - 1
    array = [(word_value, full & ~word_value) for word_value in mbist_contents(macro)]
    outputs = {port.port: (0, full) for port in macro.ports}
    seen = {port.port: [] for port in macro.ports}
    unknown_word = (0, 0)

    def bits(nets, index):
        ones = zeros = 0
        for place, net in enumerate(nets):
            one, zero = value_of(net)
            if one >> index & 1:
                ones |= 1 << place
            elif zero >> index & 1:
                zeros |= 1 << place
        return ones, zeros

    def bit(net, index):
        one, zero = value_of(net)
        return bit_of(one, zero, index)

    for index in range(chunk.count):
        for port in macro.ports:
            seen[port.port].append(outputs[port.port])
        reads, writes = [], []
        for port in macro.ports:
            clocked = bit(port.clock, index)
            if clocked == 0:
                continue
            enable = bit(port.enable, index)
            if enable == 0:
                continue
            bist = bit(port.bist, index)
            write, read = bit(port.write, index), bit(port.read, index)
            address_ones, address_zeros = bits(port.address, index)
            known_address = (address_ones | address_zeros) == (1 << len(port.address)) - 1
            if None in (clocked, enable) or bist != 0 or write is None or not known_address \
                    or address_ones >= macro.words:
                if write != 0 or bist != 0:
                    array = [unknown_word] * macro.words
                outputs[port.port] = unknown_word
                continue
            data = bits(port.data_in, index)
            mask = bits(port.mask, index)
            if write:
                writes.append((port, address_ones, data, mask, read))
            elif read is None:
                outputs[port.port] = unknown_word
            elif read:
                reads.append((port, address_ones))
        for port, address in reads:
            if any(address == target for _, target, _, _, _ in writes):
                outputs[port.port] = unknown_word
            else:
                outputs[port.port] = array[address]
        for port, address, (data_ones, data_zeros), (mask_ones, mask_zeros), read in writes:
            old_ones, old_zeros = array[address]
            unsure = full & ~(mask_ones | mask_zeros)
            ones = (data_ones & mask_ones) | (old_ones & mask_zeros) | (unsure & data_ones & old_ones)
            zeros = (data_zeros & mask_ones) | (old_zeros & mask_zeros) | (unsure & data_zeros & old_zeros)
            array[address] = (ones, zeros)
            if read is None:
                outputs[port.port] = unknown_word
            elif read:
                outputs[port.port] = (data_ones, data_zeros)
    result = {}
    for port in macro.ports:
        for place, net in enumerate(port.data_out):
            one = zero = 0
            for index, (ones, zeros) in enumerate(seen[port.port]):
                if ones >> place & 1:
                    one |= 1 << index
                elif zeros >> place & 1:
                    zero |= 1 << index
            result[net] = (one, zero)
    return result
