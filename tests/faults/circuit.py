# ==============================================================================
# circuit.py : cell library and capture frame of a gate netlist
# ==============================================================================
"""Cell library and capture frame of a gate netlist."""

import collections
import os
import pathlib
import re


class ModelError(Exception):
    pass


LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"


def liberty_path():
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    path = pathlib.Path(root) / LIBERTY
    if not path.is_file():
        raise ModelError(f"cell library {path} is missing")
    return path


# ------------------------------------------------------------------------------
# Boolean expressions
# ------------------------------------------------------------------------------

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'()*&+|^])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise ModelError(f"expression '{text}' not understood at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
    tokens.append(None)
    place = [0]

    def peek():
        return tokens[place[0]]

    def take():
        token = tokens[place[0]]
        place[0] += 1
        return token

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = disjunction()
            if take() != ")":
                raise ModelError(f"unbalanced parentheses in '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise ModelError(f"unexpected '{token}' in '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = factor()
        while peek() == "^":
            take()
            node = ("xor", node, factor())
        return node

    # A blank between two operands is an AND, like '*' and '&'
    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1")
                                                                or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else ("and", *terms)

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else ("or", *terms)

    node = disjunction()
    if peek() is not None:
        raise ModelError(f"trailing '{peek()}' in '{text}'")
    return node


def variables(node, found=None):
    found = [] if found is None else found
    if node[0] == "var":
        if node[1] not in found:
            found.append(node[1])
    elif node[0] != "const":
        for child in node[1:]:
            variables(child, found)
    return found


def substitute(node, mapping):
    if node[0] == "var":
        return mapping.get(node[1], node)
    if node[0] == "const":
        return node
    return (node[0], *(substitute(child, mapping) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    if kind == "xor":
        return evaluate(node[1], values) ^ evaluate(node[2], values)
    results = [evaluate(child, values) for child in node[1:]]
    return int(all(results)) if kind == "and" else int(any(results))


# Dual rail: each signal is a pair (ones, zeros) of bit masks over the
# patterns, and a bit clear in both is unknown
def dual_rail_source(node, inputs, name):
    lines = []
    counter = [0]

    def emit(node):
        kind = node[0]
        if kind == "var":
            index = inputs.index(node[1])
            return f"h{index}", f"l{index}"
        if kind == "const":
            return ("M", "0") if node[1] else ("0", "M")
        if kind == "not":
            high, low = emit(node[1])
            return low, high
        parts = [emit(child) for child in node[1:]]
        counter[0] += 1
        high, low = f"a{counter[0]}", f"b{counter[0]}"
        if kind == "and":
            lines.append(f"    {high} = {' & '.join(p[0] for p in parts)}")
            lines.append(f"    {low} = {' | '.join(p[1] for p in parts)}")
        elif kind == "or":
            lines.append(f"    {high} = {' | '.join(p[0] for p in parts)}")
            lines.append(f"    {low} = {' & '.join(p[1] for p in parts)}")
        else:
            (h1, l1), (h2, l2) = parts
            lines.append(f"    {high} = ({h1} & {l2}) | ({l1} & {h2})")
            lines.append(f"    {low} = ({h1} & {h2}) | ({l1} & {l2})")
        return high, low

    high, low = emit(node)
    arguments = ", ".join(f"h{index}, l{index}" for index in range(len(inputs)))
    body = "\n".join(lines)
    return f"def {name}(M, {arguments}):\n{body}\n    return {high}, {low}\n"


_COMPILED = {}


def compile_dual_rail(node, inputs):
    key = (repr(node), tuple(inputs))
    if key not in _COMPILED:
        source = dual_rail_source(node, inputs, "function")
        scope = {}
        exec(source, scope)
        _COMPILED[key] = scope["function"]
    return _COMPILED[key]


def truth_table(node, inputs):
    table = []
    for row in range(1 << len(inputs)):
        values = {pin: (row >> index) & 1 for index, pin in enumerate(inputs)}
        table.append(evaluate(node, values))
    return table


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_CHUNK = re.compile(r"([^{};]*)([{};])", re.S)
GROUP_HEAD = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*$", re.S)
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*$", re.S)


def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    for body, mark in LIBERTY_CHUNK.findall(text):
        if mark == "{":
            match = GROUP_HEAD.match(body)
            if not match:
                raise ModelError(f"Liberty group '{body.strip()[:60]}' not understood")
            group = {"kind": match.group(1), "name": match.group(2).strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif mark == ";":
            match = ATTRIBUTE.match(body)
            if match:
                stack[-1]["attributes"][match.group(1)] = match.group(2).strip('"')
        else:
            if len(stack) == 1:
                raise ModelError("Liberty braces do not balance")
            stack.pop()
    if len(stack) != 1:
        raise ModelError("Liberty braces do not balance")
    return root


class CellType:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"
        self.next_state = None
        self.clock = None
        self.clear = None
        self.enable = None
        self.gate_enable = None
        self.preset = False

    def describe(self):
        return f"{self.name} ({self.kind})"


def statetable_enable(group, cell):
    inputs = group["name"].split(",")[0].strip().strip('"').split()
    rows = [row.strip() for row in group["attributes"].get("table", "").split(",") if row.strip()]
    if "CLK" not in inputs:
        raise ModelError(f"{cell}: statetable without CLK")
    terms = []
    for row in rows:
        fields = row.split(":")
        if len(fields) != 3:
            raise ModelError(f"{cell}: statetable row '{row}' not understood")
        levels = fields[0].split()
        if levels[inputs.index("CLK")] != "L":
            continue
        if fields[2].strip() == "H":
            product = [("var", pin) if level == "H" else ("not", ("var", pin))
                       for pin, level in zip(inputs, levels) if pin != "CLK" and level in "HL"]
            terms.append(("and", *product) if len(product) > 1 else product[0])
        elif fields[2].strip() != "L":
            raise ModelError(f"{cell}: statetable row '{row}' not understood")
    if not terms:
        raise ModelError(f"{cell}: statetable gives no enabling row")
    return ("or", *terms) if len(terms) > 1 else terms[0]


def read_liberty(path):
    root = liberty_groups(pathlib.Path(path).read_text())
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise ModelError(f"{path}: no single library group")
    cells = {}
    for group in libraries[0]["groups"]:
        if group["kind"] != "cell":
            continue
        cell = CellType(group["name"])
        state_pins = set()
        for part in group["groups"]:
            if part["kind"] == "ff":
                cell.kind = "ff"
                cell.next_state = parse_expression(part["attributes"]["next_state"])
                cell.clock = part["attributes"]["clocked_on"]
                if "clear" in part["attributes"]:
                    cell.clear = parse_expression(part["attributes"]["clear"])
                cell.preset = "preset" in part["attributes"]
                state_pins.update(name.strip() for name in part["name"].split(","))
            elif part["kind"] == "latch":
                cell.kind = "latch"
                cell.next_state = parse_expression(part["attributes"]["data_in"])
                cell.enable = parse_expression(part["attributes"]["enable"])
                if "clear" in part["attributes"]:
                    cell.clear = parse_expression(part["attributes"]["clear"])
                state_pins.update(name.strip() for name in part["name"].split(","))
            elif part["kind"] == "statetable":
                cell.kind = "clock_gate"
                cell.gate_enable = statetable_enable(part, cell.name)
        for part in group["groups"]:
            if part["kind"] != "pin":
                continue
            pin = part["name"]
            direction = part["attributes"].get("direction", "").strip('"')
            if direction == "input":
                cell.inputs.append(pin)
            elif direction == "output":
                function = part["attributes"].get("function") or part["attributes"].get("state_function")
                cell.outputs[pin] = parse_expression(function) if function else None
        cells[cell.name] = cell
    return cells


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^\s(){},]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
MACRO = re.compile(r"^RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_")
CONSTANTS = {"1'b0": 0, "1'h0": 0, "1'b1": 1, "1'h1": 1}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def read_structure(text):
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not module:
        raise ModelError("no module in the netlist")
    ports = {}
    for direction, bus, high, low, names in PORT.findall(text):
        for name in names.split(","):
            name = name.strip()
            if bus:
                step = 1 if int(high) >= int(low) else -1
                for bit in range(int(low), int(high) + step, step):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = []
    for cell, name, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [plain(part) for part in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = plain(net)
        instances.append(Instance(plain(name), cell, pins))
    if re.search(r"^\s*assign\b", text, re.M):
        raise ModelError("the netlist holds assign statements, which are not modelled")
    return module.group(1), ports, instances


# ------------------------------------------------------------------------------
# Pads and macros
# ------------------------------------------------------------------------------

# A pad cell is modelled as the buffer between its core pin and its bond pin
PAD_INPUT = "sg13g2_IOPadIn"
PAD_OUTPUTS = ("sg13g2_IOPadOut", "sg13g2_IOPadTriOut")
PAD_SUPPLY = re.compile(r"^sg13g2_IOPad(Vdd|Vss|IOVdd|IOVss)$|^sg13g2_(Corner|Filler|IOPadFiller)")
NO_FAULT_CELLS = re.compile(r"^sg13g2_(fill|decap|antenna|tap)|^bondpad")


def macro_shape(cell):
    match = MACRO.match(cell)
    if not match:
        return None
    return match.group(1), int(match.group(2)), int(match.group(3))


def macro_ports(shape):
    return ["A", "B"] if shape[0] == "2P" else ["A"]


def macro_pin_kind(pin):
    name = re.sub(r"\[\d+\]$", "", pin)
    return "output" if name.endswith("_DOUT") else "input"


# ------------------------------------------------------------------------------
# Capture frame
# ------------------------------------------------------------------------------

class Node:
    __slots__ = ("index", "kind", "cell", "pin", "function", "inputs", "expression", "names")

    def __init__(self, index, kind, cell, pin, expression, names, inputs):
        self.index = index
        self.kind = kind
        self.cell = cell
        self.pin = pin
        self.expression = expression
        self.names = names
        self.inputs = inputs
        self.function = compile_dual_rail(expression, names)


class Frame:
    """One capture: combinational cells, clock gate enables and flop next states."""

    def __init__(self, text, library, clocks=("clk_core", "clk_adc", "tck")):
        self.module, self.ports, self.instances = read_structure(text)
        self.library = library
        self.by_name = {instance.name: instance for instance in self.instances}
        self.net_index = {}
        self.net_names = []
        self.constant_nets = {}
        for value in (0, 1):
            self.constant_nets[value] = self.net(f"<constant {value}>")
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.nodes = []
        self.node_of_net = {}
        self.pin_uses = collections.defaultdict(list)
        self.unknown = []
        self.check_cells()
        self.connect()
        self.trace_clocks(clocks)
        self.build_nodes()
        self.levelize()

    def net(self, name):
        if name in CONSTANTS:
            return self.constant_nets[CONSTANTS[name]]
        index = self.net_index.get(name)
        if index is None:
            index = len(self.net_names)
            self.net_index[name] = index
            self.net_names.append(name)
        return index

    def check_cells(self):
        for instance in self.instances:
            cell = instance.cell
            if cell in self.library or macro_shape(cell) or cell == PAD_INPUT \
                    or cell.startswith(PAD_OUTPUTS) or PAD_SUPPLY.match(cell) or NO_FAULT_CELLS.match(cell):
                continue
            self.unknown.append(f"{instance.name}: cell {cell} has no model")
        for instance in self.instances:
            cell = self.library.get(instance.cell)
            if cell is None:
                continue
            if cell.kind in ("ff", "latch") and (cell.preset or len(cell.outputs) != 1
                                                 or next(iter(cell.outputs.values())) != ("var", "IQ")):
                self.unknown.append(f"{instance.name}: {cell.name} has a preset or other outputs than IQ")
            for pin in instance.pins:
                if pin not in cell.inputs and pin not in cell.outputs:
                    self.unknown.append(f"{instance.name}: pin {pin} is not a pin of {cell.name}")
        if self.unknown:
            raise ModelError("unparsed cells or pins:\n" + "\n".join(self.unknown[:20]))

    # Driver and loads of every net, with the pin direction from the library
    def pin_direction(self, instance, pin):
        cell = self.library.get(instance.cell)
        if cell is not None:
            return "output" if pin in cell.outputs else "input"
        if macro_shape(instance.cell):
            return macro_pin_kind(pin)
        if instance.cell == PAD_INPUT:
            return {"p2c": "output", "pad": "input"}.get(pin)
        if instance.cell.startswith(PAD_OUTPUTS):
            return {"pad": "output", "c2p": "input", "c2p_en": "input"}.get(pin)
        return None

    def connect(self):
        for number, instance in enumerate(self.instances):
            if PAD_SUPPLY.match(instance.cell) or NO_FAULT_CELLS.match(instance.cell):
                continue
            for pin, name in instance.pins.items():
                if not name:
                    continue
                direction = self.pin_direction(instance, pin)
                if direction is None:
                    raise ModelError(f"{instance.name}: pin {pin} of {instance.cell} not understood")
                net = self.net(name)
                if direction == "output":
                    if net in self.drivers:
                        raise ModelError(f"net {name} has two drivers")
                    self.drivers[net] = (number, pin)
                else:
                    self.loads[net].append((number, pin))
        for name, direction in self.ports.items():
            if direction == "input" and name in self.net_index:
                self.drivers[self.net_index[name]] = (None, name)

    # Clock nets run from a clock pad through buffers, inverters and gates.
    # Each sink keeps its clock, inversion and the gates on its path.
    def trace_clocks(self, clocks):
        self.clock_nets = {}
        self.sink_clock = {}
        self.gate_parent = {}
        self.gate_clock = {}
        self.clock_tree_cells = set()
        for clock in clocks:
            if clock not in self.net_index:
                continue
            stack = [(self.net_index[clock], 0, None)]
            while stack:
                net, parity, gate = stack.pop()
                if net in self.clock_nets:
                    raise ModelError(f"clock net {self.net_names[net]} reached twice")
                self.clock_nets[net] = (clock, parity, gate)
                for number, pin in self.loads.get(net, ()):
                    instance = self.instances[number]
                    cell = self.library.get(instance.cell)
                    kind = cell.kind if cell else None
                    function = None
                    if cell and kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
                        function = next(iter(cell.outputs.values()))
                    if instance.cell == PAD_INPUT:
                        self.clock_tree_cells.add(number)
                        stack.append((self.net(instance.pins["p2c"]), parity, gate))
                    elif function is not None and function in (("var", pin), ("not", ("var", pin))):
                        self.clock_tree_cells.add(number)
                        out_pin = next(iter(cell.outputs))
                        stack.append((self.net(instance.pins[out_pin]), parity ^ (function[0] == "not"), gate))
                    elif kind == "clock_gate" and pin == "CLK":
                        if parity:
                            raise ModelError(f"{instance.name} gates an inverted clock")
                        self.gate_parent[number] = gate
                        self.gate_clock[number] = clock
                        stack.append((self.net(instance.pins["GCLK"]), parity, number))
                    elif (kind == "ff" and pin == cell.clock) or (kind == "latch" and pin == "GATE_N") \
                            or (macro_shape(instance.cell) and pin.endswith("CLK")):
                        self.sink_clock[(number, pin)] = (clock, parity, gate)
                    else:
                        raise ModelError(f"clock {clock} reaches {instance.name} pin {pin}, "
                                         f"which is no clock pin")

    def add_node(self, kind, cell, pin, expression, names, inputs, output=None):
        index = len(self.net_names) if output is None else output
        if output is None:
            self.net_names.append(f"<{kind} {self.instances[cell].name if cell is not None else ''}>")
        node = Node(index, kind, cell, pin, expression, names, inputs)
        self.nodes.append(node)
        self.node_of_net[index] = node
        for position, net in enumerate(inputs):
            self.pin_uses[net].append((node, position))
        return node

    def build_nodes(self):
        self.flops = []
        self.latches = []
        self.macros = []
        self.pads = []
        self.gates = []
        self.ties = {}
        always = self.constant_nets[1]
        never = self.constant_nets[0]
        self.input_pin_node = {}
        self.gate_capture = {None: always}
        self.next_node = {}
        gate_nodes = {}

        # Gate enables and capture conditions, parents first
        def capture_of(gate):
            if gate is None:
                return always
            if gate in gate_nodes:
                return gate_nodes[gate][1].index
            instance = self.instances[gate]
            cell = self.library[instance.cell]
            pins = [pin for pin in variables(cell.gate_enable)]
            enable = self.add_node("enable", gate, None, cell.gate_enable, pins,
                                   [self.net(instance.pins[pin]) for pin in pins])
            for position, pin in enumerate(pins):
                self.input_pin_node[(gate, pin)] = [(enable, position)]
            parent = capture_of(self.gate_parent[gate])
            capture = self.add_node("capture", gate, None, ("and", ("var", "E"), ("var", "P")), ["E", "P"],
                                    [enable.index, parent])
            gate_nodes[gate] = (enable, capture)
            self.gate_capture[gate] = capture.index
            return capture.index

        for gate in sorted(self.gate_parent):
            capture_of(gate)
            self.gates.append(gate)

        for number, instance in enumerate(self.instances):
            cell = self.library.get(instance.cell)
            if number in self.clock_tree_cells or PAD_SUPPLY.match(instance.cell) \
                    or NO_FAULT_CELLS.match(instance.cell):
                continue
            if cell is not None and cell.kind == "comb":
                if not cell.outputs:
                    continue
                for pin, expression in cell.outputs.items():
                    if pin not in instance.pins or not instance.pins[pin]:
                        continue
                    names = variables(expression)
                    inputs = [self.net(instance.pins[name]) for name in names]
                    node = self.add_node("cell", number, pin, expression, names, inputs,
                                         self.net(instance.pins[pin]))
                    for position, name in enumerate(names):
                        self.input_pin_node.setdefault((number, name), []).append((node, position))
                    if not names:
                        self.ties[node.index] = expression[1]
            elif cell is not None and cell.kind == "ff":
                clock = self.sink_clock.get((number, cell.clock))
                if clock is None:
                    raise ModelError(f"{instance.name}: clock pin not reached from a clock pad")
                self.flops.append(number)
                domain, parity, gate = clock
                if domain == "tck":
                    continue
                capture = capture_of(gate)
                state = next(iter(cell.outputs.values()))[1]
                q_pin = next(iter(cell.outputs))
                expression = ("or", ("and", ("var", "CAPTURE"), cell.next_state),
                              ("and", ("not", ("var", "CAPTURE")), ("var", state)))
                if cell.clear is not None:
                    expression = ("and", ("not", cell.clear), expression)
                names = [name for name in variables(expression)]
                inputs = []
                for name in names:
                    if name == "CAPTURE":
                        inputs.append(capture)
                    elif name == state:
                        inputs.append(self.net(instance.pins[q_pin]))
                    else:
                        inputs.append(self.net(instance.pins[name]))
                node = self.add_node("next", number, None, expression, names, inputs)
                self.next_node[number] = node.index
                for position, name in enumerate(names):
                    if name not in ("CAPTURE", state):
                        self.input_pin_node.setdefault((number, name), []).append((node, position))
            elif cell is not None and cell.kind == "latch":
                # A lockup latch is open while its clock is low, which it is
                # before every capture edge
                self.latches.append(number)
                expression = cell.next_state
                if cell.clear is not None:
                    expression = ("and", ("not", cell.clear), expression)
                names = variables(expression)
                q_pin = next(iter(cell.outputs))
                node = self.add_node("cell", number, q_pin, expression, names,
                                     [self.net(instance.pins[name]) for name in names],
                                     self.net(instance.pins[q_pin]))
                for position, name in enumerate(names):
                    self.input_pin_node.setdefault((number, name), []).append((node, position))
            elif cell is not None and cell.kind == "clock_gate":
                pass
            elif macro_shape(instance.cell):
                self.macros.append(number)
            elif instance.cell == PAD_INPUT or instance.cell.startswith(PAD_OUTPUTS):
                self.pads.append(number)
                source, target = ("pad", "p2c") if instance.cell == PAD_INPUT else ("c2p", "pad")
                if not instance.pins.get(target):
                    continue
                node = self.add_node("cell", number, target, ("var", source), [source],
                                     [self.net(instance.pins[source])], self.net(instance.pins[target]))
                self.input_pin_node[(number, source)] = [(node, 0)]
        for net in (always, never):
            self.ties[net] = 1 if net == always else 0

    def nodes_capture(self, index):
        node = self.node_of_net[index]
        return node.inputs[node.names.index("CAPTURE")]

    def levelize(self):
        driven = {node.index: node for node in self.nodes}
        waiting = {}
        users = collections.defaultdict(list)
        for node in self.nodes:
            count = 0
            for net in set(node.inputs):
                users[net].append(node)
                if net in driven:
                    count += 1
            waiting[node.index] = count
        ready = [node for node in self.nodes if waiting[node.index] == 0]
        order = []
        level = {}
        while ready:
            node = ready.pop()
            order.append(node)
            level[node.index] = 1 + max((level.get(net, 0) for net in node.inputs), default=0)
            for user in users[node.index]:
                waiting[user.index] -= 1
                if waiting[user.index] == 0:
                    ready.append(user)
        if len(order) != len(self.nodes):
            stuck = [self.net_names[node.index] for node in self.nodes if waiting[node.index] > 0]
            raise ModelError(f"combinational loop through {len(stuck)} nodes, for example {stuck[:5]}")
        order.sort(key=lambda node: level[node.index])
        self.order = order
        self.level = level
        self.fanout = dict(users)
        self.size = len(self.net_names)
