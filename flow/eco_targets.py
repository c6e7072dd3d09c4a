#!/usr/bin/env python3
# ==============================================================================
# eco_targets.py : nets that the epoch and drop-flag ECO edits
# ==============================================================================
"""eco_targets.py NETLIST CHANNELS OUTPUT

Finds, in a routed gate netlist, the nets that the ECO of the epoch rule and
of the MBIST drop flag rewires, and writes them as Tcl lists. Each net is
found by its function, computed from the kit's Liberty, so that buffering,
resizing and the synthesis's own net names do not matter.
"""

import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "faults"))

import circuit  # noqa: E402

HALF_CHIPS = 2046
CHANNEL = "u_core/u_tracking/g_channel[{}].u_channel/"
WRITER_FLAG = "u_core/u_capture/u_writer/mbist_dropped"
WRITER_STATE = "u_core/u_capture/u_writer/writing"
ACQ_ENABLE = "u_core/u_host/acq_enable"
ACQ_BUSY = "u_core/u_acquisition/busy"


class TargetError(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, path):
        self.library = circuit.read_liberty(circuit.liberty_path())
        _, _, self.instances = circuit.read_structure(pathlib.Path(path).read_text())
        self.driver = {}
        self.loads = {}
        self.by_name = {}
        for inst in self.instances:
            self.by_name[inst.name] = inst
            cell = self.library.get(inst.cell)
            if cell is None:
                continue
            for pin, net in inst.pins.items():
                if pin in cell.outputs:
                    self.driver[net] = (inst, pin)
                elif pin in cell.inputs:
                    self.loads.setdefault(net, []).append((inst, pin))

    def flop_output(self, name):
        """Q net of the one flop whose instance name is NAME with a suffix."""
        found = [inst for inst in self.instances
                 if inst.name.startswith(name + "$") or inst.name == name or inst.name == name + "_reg"]
        flops = [inst for inst in found if self.library.get(inst.cell)
                 and self.library[inst.cell].kind == "ff"]
        if len(flops) != 1:
            raise TargetError(f"{len(flops)} flops named {name}")
        net = flops[0].pins.get("Q")
        if not net:
            raise TargetError(f"flop {flops[0].name} has no Q net")
        return flops[0], net

    def cone_functions(self, inputs):
        """Truth table of every net that depends on INPUTS alone.

        INPUTS maps a net to its variable index. A table is an integer with
        one bit for each of the 2^len(INPUTS) input values.
        """
        width = 1 << len(inputs)
        full = (1 << width) - 1
        values = {}
        for net, index in inputs.items():
            mask = 0
            for value in range(width):
                if value >> index & 1:
                    mask |= 1 << value
            values[net] = mask

        def evaluate(node, pins):
            kind = node[0]
            if kind == "var":
                return pins[node[1]]
            if kind == "const":
                return full if node[1] else 0
            if kind == "not":
                return full ^ evaluate(node[1], pins)
            if kind == "xor":
                return evaluate(node[1], pins) ^ evaluate(node[2], pins)
            result = full if kind == "and" else 0
            for child in node[1:]:
                term = evaluate(child, pins)
                result = result & term if kind == "and" else result | term
            return result

        pending = list(values)
        while pending:
            net = pending.pop()
            for inst, _ in self.loads.get(net, []):
                cell = self.library[inst.cell]
                if cell.kind != "comb":
                    continue
                pins = {pin: inst.pins.get(pin) for pin in cell.inputs}
                if not all(pin_net in values for pin_net in pins.values()):
                    continue
                for output, expression in cell.outputs.items():
                    output_net = inst.pins.get(output)
                    if output_net is None or output_net in values or expression is None:
                        continue
                    values[output_net] = evaluate(expression, {pin: values[n] for pin, n in pins.items()})
                    pending.append(output_net)
        return values, full


def table(width, function):
    mask = 0
    for value in range(1 << width):
        if function(value):
            mask |= 1 << value
    return mask


# ------------------------------------------------------------------------------
# Epoch of each tracking channel
# ------------------------------------------------------------------------------
# The old epoch is P = 0 (half_chip 2045) or a double step onto 0. The ECO
# gates the first term with code_carry != 0, the carry that brought the
# channel to its half-chip, so that a stall on 2045 is no epoch.

def epoch_targets(netlist, channel):
    prefix = CHANNEL.format(channel)
    inputs = {}
    for bit in range(11):
        inputs[netlist.flop_output(f"{prefix}half_chip[{bit}]")[1]] = bit
    carry = [netlist.flop_output(f"{prefix}code_carry[{bit}]")[1] for bit in range(2)]
    inputs[carry[0]] = 11
    inputs[carry[1]] = 12
    values, full = netlist.cone_functions(inputs)

    def half_chip(value):
        return value & 0x7FF

    def code_carry(value):
        return value >> 11

    wrap = table(13, lambda v: half_chip(v) == HALF_CHIPS - 1)
    epoch = table(13, lambda v: half_chip(v) == HALF_CHIPS - 1
                  or (half_chip(v) == 0 and code_carry(v) == 2))
    wraps = [net for net, mask in values.items() if mask == wrap]
    epochs = [net for net, mask in values.items() if mask in (epoch, full ^ epoch)]
    if not epochs:
        raise TargetError(f"channel {channel}: no net carries the epoch")
    if len(wraps) != 1:
        raise TargetError(f"channel {channel}: {len(wraps)} nets carry half_chip == 2045")

    # Pins of the wrap net on the cells that form the epoch
    loads = [(inst, pin) for inst, pin in netlist.loads.get(wraps[0], [])
             if any(inst.pins.get(output) in epochs for output in netlist.library[inst.cell].outputs)]
    if not loads or len(loads) != len(netlist.loads.get(wraps[0], [])):
        raise TargetError(f"channel {channel}: the wrap net {wraps[0]} also feeds other logic")
    return {"channel": channel, "wrap": wraps[0], "carry": carry,
            "loads": [(inst.name, pin) for inst, pin in loads], "epoch": epochs}


# ------------------------------------------------------------------------------
# MBIST drop flag of the frame writer
# ------------------------------------------------------------------------------
# The flag's D is writing AND mbist_hold in one two-input AND. The ECO puts
# (writing AND acq_enable) OR acq_busy on the writing pin of that gate.

def drop_target(netlist):
    flag, _ = netlist.flop_output(WRITER_FLAG)
    _, writing = netlist.flop_output(WRITER_STATE)
    _, enable = netlist.flop_output(ACQ_ENABLE)
    _, busy = netlist.flop_output(ACQ_BUSY)
    data = flag.pins.get("D")
    if data not in netlist.driver:
        raise TargetError(f"{flag.name}/D has no driver")
    gate, _ = netlist.driver[data]
    cell = netlist.library[gate.cell]
    inputs = {inst_pin: gate.pins.get(inst_pin) for inst_pin in cell.inputs}
    expression = next(iter(cell.outputs.values()))
    if len(inputs) != 2 or expression[0] != "and" or \
            any(node[0] != "var" for node in expression[1:]):
        raise TargetError(f"{gate.name} ({gate.cell}) driving {flag.name}/D is no two-input AND")
    pins = [pin for pin, net in inputs.items() if net == writing]
    if len(pins) != 1:
        raise TargetError(f"{gate.name} does not take {WRITER_STATE} on one pin")
    return {"gate": gate.name, "pin": pins[0], "writing": writing, "enable": enable, "busy": busy,
            "flag": flag.name}


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# The database escapes the hierarchy separator and the brackets of every flat
# name, which the netlist writes plainly
def tcl_word(text):
    return "{" + re.sub(r"([/\[\]])", r"\\\1", text) + "}"


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    netlist = Netlist(argv[1])
    try:
        channels = [epoch_targets(netlist, channel) for channel in range(int(argv[2]))]
        drop = drop_target(netlist)
    except TargetError as error:
        sys.exit(f"eco_targets: {error}")

    lines = ["# Written by flow/eco_targets.py from " + argv[1], "set epoch_targets {}"]
    for target in channels:
        loads = " ".join("[list " + tcl_word(name) + " " + pin + "]" for name, pin in target["loads"])
        lines.append(f"lappend epoch_targets [list {target['channel']} {tcl_word(target['wrap'])} "
                     f"{tcl_word(target['carry'][0])} {tcl_word(target['carry'][1])} [list {loads}]]")
        print(f"channel {target['channel']}: wrap net {target['wrap']}, epoch net "
              f"{', '.join(target['epoch'])}, loads {target['loads']}")
    lines.append(f"set drop_target [list {tcl_word(drop['gate'])} {drop['pin']} "
                 f"{tcl_word(drop['writing'])} {tcl_word(drop['enable'])} {tcl_word(drop['busy'])}]")
    print(f"drop flag {drop['flag']}: gate {drop['gate']} pin {drop['pin']}, writing {drop['writing']}, "
          f"acq_enable {drop['enable']}, acq_busy {drop['busy']}")
    pathlib.Path(argv[3]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv)
