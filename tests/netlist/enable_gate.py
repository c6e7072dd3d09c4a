#!/usr/bin/env python3
# ==============================================================================
# enable_gate.py : SRAM memory enable hold in a netlist copy
# ==============================================================================
"""Insert or bypass the SRAM memory enable hold in a netlist copy."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from netsim import RunError, macro_instances, memory_enables, read_netlist  # noqa: E402
from patterns import Netlist, instance_span  # noqa: E402

ENABLES = 16
HOLD_CELL = "sg13g2_nand2_1"
GATE_CELL = "sg13g2_and2_1"
HOLD_NAME = "u_core/sram_enable_hold_{}"
GROUPS = ["two-port", "single-port"]


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def pin_text(statement, pin):
    found = re.findall(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", statement)
    if len(found) != 1:
        raise RunError(f"pin {pin} found {len(found)} times in '{statement[:60]}...'")
    return found[0].strip() + (" " if found[0].startswith("\\") else "")


def set_pin(text, name, pin, net_text):
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)",
                             lambda _: f".{pin}({net_text})", statement)
    if count != 1:
        raise RunError(f"pin {pin} of {name} found {count} times")
    return text[:start] + changed + text[end:]


def write(path, text, note):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"// {note}\n" + text)


# Core-side net of the input pad of a chip port
def pad_net(netlist, port):
    found = [pins.get("p2c") for cell, pins in netlist.cells.values()
             if cell.startswith("sg13g2_IOPadIn") and pins.get("pad") == port]
    if len(found) != 1 or not found[0]:
        raise RunError(f"{len(found)} input pads with a core-side net found for {port}")
    return found[0]


# ------------------------------------------------------------------------------
# Gate structure
# ------------------------------------------------------------------------------

# Found by connectivity: the MEN pin's driver is an AND2, whose B net comes
# from a NAND2 of nets that carry scan_en and test_mode unchanged
def find_gates(netlist, text):
    gates = []
    for macro, enable, _ in memory_enables(text):
        net = netlist.pin(macro, enable)
        driver = netlist.drivers.get(net)
        if driver is None or not re.match(r"sg13g2_and2_\d", netlist.cell(driver[0])) \
                or driver[1] != "X":
            raise RunError(f"{macro}/{enable} on {net} is not driven by an AND2 "
                           f"({'no driver' if driver is None else ' '.join(driver)})")
        gate = driver[0]
        hold_net = netlist.pin(gate, "B")
        hold = netlist.drivers.get(hold_net)
        if hold is None or not re.match(r"sg13g2_nand2_\d", netlist.cell(hold[0])):
            raise RunError(f"B of {gate} ({hold_net}) is not driven by a NAND2")
        sources = set()
        for pin in ("A", "B"):
            source, why = netlist.source(netlist.pin(hold[0], pin), clock=False)
            if source is None or source[1] != 0 or source[2]:
                raise RunError(f"{pin} of {hold[0]} does not carry a pad unchanged ({why})")
            sources.add(source[0])
        if sources != {"scan_en", "test_mode"}:
            raise RunError(f"{hold[0]} takes {', '.join(sorted(sources))}, not scan_en and test_mode")
        gates.append((macro, enable, gate, netlist.pin(gate, "A"), hold[0]))
    return gates


def print_gates(gates):
    for macro, enable, gate, request, hold in gates:
        print(f"  {macro}/{enable:5s}  {gate} (A {request}, B from {hold})")


# ------------------------------------------------------------------------------
# Insert
# ------------------------------------------------------------------------------

def insert_gates(source, target):
    text = read_netlist(source)
    netlist = Netlist(text)
    pins = memory_enables(text)
    shapes = dict(macro_instances(text).values())
    scan_enable = pad_net(netlist, "scan_en")
    test_mode = pad_net(netlist, "test_mode")

    # A netlist that already holds the gates has nothing to insert
    try:
        find_gates(netlist, text)
    except RunError:
        pass
    else:
        raise RunError(f"{source} holds the MEN gates already")

    wires = []
    cells = []
    inserted = []
    for group, hold_index in ((2, 0), (1, 1)):
        members = [(macro, enable) for macro, enable, _ in pins if shapes[macro].startswith(f"{group}P")]
        hold = HOLD_NAME.format(hold_index)
        if hold in netlist.cells or hold in netlist.drivers or hold in netlist.loads:
            raise RunError(f"{hold} exists in {source} already")
        wires.append(hold)
        cells.append(f" {HOLD_CELL} {reference(hold)} (.A({reference(scan_enable)}),\n"
                     f"    .B({reference(test_mode)}),\n    .Y({reference(hold)}));")
        for macro, enable in members:
            start, end = instance_span(text, macro)
            request = pin_text(text[start:end], enable)
            wrapper = re.sub(r"/(g_macro\.)?u_macro$", "", macro)
            port = enable[0].lower()
            gate = f"{wrapper}/enable_gate_{port}"
            net = f"{wrapper}/enable_{port}"
            if gate in netlist.cells or net in netlist.drivers or net in netlist.loads:
                raise RunError(f"{gate} or its net exists in {source} already")
            wires.append(net)
            cells.append(f" {GATE_CELL} {reference(gate)} (.A({request}),\n"
                         f"    .B({reference(hold)}),\n    .X({reference(net)}));")
            text = set_pin(text, macro, enable, reference(net))
            inserted.append((macro, enable, gate, request.strip(), hold, GROUPS[hold_index]))
    if len(inserted) != ENABLES:
        raise RunError(f"{len(inserted)} MEN pins gated instead of {ENABLES}")

    # Wires go ahead of the first declaration, cells ahead of endmodule
    first_wire = re.search(r"^\s*wire\s", text, re.M)
    end = text.rfind("endmodule")
    if first_wire is None or end < 0:
        raise RunError(f"{source}: no wire declaration or endmodule found")
    text = (text[:first_wire.start()] + "".join(f" wire {reference(net)};\n" for net in wires)
            + text[first_wire.start():end] + "\n".join(cells) + "\n" + text[end:])

    # The copy must show the structure it was given
    gates = find_gates(Netlist(text), text)
    if len(gates) != ENABLES:
        raise RunError(f"{len(gates)} gated MEN pins found in the copy instead of {ENABLES}")
    write(target, text, f"enable_gate.py insert: {source} with its SRAM MEN pins held in scan shift")

    print(f"scan_en from {scan_enable}, test_mode from {test_mode}")
    print(f"{len(inserted)} MEN pins gated:")
    for macro, enable, gate, request, hold, group in inserted:
        print(f"  {macro}/{enable:5s}  {gate} (A {request}, B {hold}, {group})")
    print(f"written {target}")


# ------------------------------------------------------------------------------
# Bypass
# ------------------------------------------------------------------------------

# Every MEN pin moves back onto its gate's request net, which is the netlist
# without the hold. The gates stay in the copy without loads.
def bypass_gates(source, target):
    text = read_netlist(source)
    netlist = Netlist(text)
    gates = find_gates(netlist, text)
    if len(gates) != ENABLES:
        raise RunError(f"{len(gates)} gated MEN pins found instead of {ENABLES}")
    for macro, enable, gate, _, _ in gates:
        start, end = instance_span(text, gate)
        request = pin_text(text[start:end], "A")
        text = set_pin(text, macro, enable, request)
    write(target, text, f"enable_gate.py bypass: {source} with its SRAM MEN hold bypassed")

    print(f"{len(gates)} MEN pins moved back onto their request nets:")
    print_gates(gates)
    print(f"written {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("insert", "bypass"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "insert":
            insert_gates(args.netlist, args.out)
        else:
            bypass_gates(args.netlist, args.out)
    except RunError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
