#!/usr/bin/env python3
# ==============================================================================
# bist_gate.py : SRAM BIST select gate in a netlist copy
# ==============================================================================
"""Put the SRAM BIST select gate into a netlist copy, or bypass it."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from netsim import RunError, macro_instances, read_netlist  # noqa: E402
from patterns import Netlist, instance_span  # noqa: E402

GATE = "u_core/sram_bist_en_gate"
GATE_CELL = "sg13g2_nor2b_1"
GATED_NET = "u_core/sram_bist_en"
REGISTER_NET = "u_core/u_mbist/bist_en"
MODE_PAD = "pad_test_mode/u_cell"
SELECTS = 16

SELECT_PIN = re.compile(r"\.([AB]_BIST_EN)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)")


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write(path, text, note):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"// {note}\n" + text)


def insert_before_end(text, lines):
    end = text.rfind("endmodule")
    if end < 0:
        raise RunError("the netlist has no endmodule")
    return text[:end] + lines + text[end:]


# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------

def apply_gate(source, target):
    text = read_netlist(source)
    netlist = Netlist(text)
    if GATE in netlist.cells:
        raise RunError(f"{source} already holds {GATE}")
    if GATED_NET in netlist.drivers or netlist.loads.get(GATED_NET):
        raise RunError(f"{source} already has a net {GATED_NET}")
    if MODE_PAD not in netlist.cells:
        raise RunError(f"{source} has no pad {MODE_PAD}")
    mode_net = netlist.pin(MODE_PAD, "p2c")
    driver = netlist.drivers.get(REGISTER_NET)
    if driver is None:
        raise RunError(f"{source} has no driven net {REGISTER_NET}")

    # Every BIST_EN pin of every SRAM moves to the gate's output
    macros = list(macro_instances(text).values())
    moved = []
    for name, shape in macros:
        start, end = instance_span(text, name)
        statement = text[start:end]
        pins = SELECT_PIN.findall(statement)
        expected = ["A_BIST_EN", "B_BIST_EN"] if shape.startswith("2P") else ["A_BIST_EN"]
        if sorted(pin for pin, _ in pins) != expected:
            raise RunError(f"{name} ({shape}) has the BIST_EN pins "
                           f"{', '.join(pin for pin, _ in pins) or 'none'}, not {', '.join(expected)}")
        statement = SELECT_PIN.sub(lambda match: f".{match[1]}({reference(GATED_NET)})", statement)
        text = text[:start] + statement + text[end:]
        moved += [(name, pin, net.strip()) for pin, net in pins]
    if len(moved) != SELECTS:
        raise RunError(f"{len(moved)} BIST_EN pins found instead of {SELECTS}")

    # The new wire is declared ahead of its first use
    first = min(instance_span(text, name)[0] for name, _ in macros)
    first = text.rfind("\n", 0, first) + 1
    text = text[:first] + f" wire {reference(GATED_NET)};\n" + text[first:]
    text = insert_before_end(text, f" {GATE_CELL} {reference(GATE)} (.A({reference(mode_net)}),\n"
                                   f"    .B_N({reference(REGISTER_NET)}),\n"
                                   f"    .Y({reference(GATED_NET)}));\n")
    write(target, text, f"bist_gate.py apply: {source} with {GATE}")

    print(f"{GATE} ({GATE_CELL}): A {mode_net} (p2c of {MODE_PAD}), B_N {REGISTER_NET} "
          f"(Q of {driver[0]}), Y {GATED_NET}")
    print(f"{len(moved)} BIST_EN pins moved to {GATED_NET}:")
    for name, pin, net in sorted(moved):
        print(f"  {name}/{pin:9s}  was {net}")
    print(f"written {target}")


# ------------------------------------------------------------------------------
# Bypass
# ------------------------------------------------------------------------------

# The gate's output net is driven from its B_N net by an assign, which is
# the patch without its gate
def bypass_gate(source, target):
    text = read_netlist(source)
    netlist = Netlist(text)
    if GATE not in netlist.cells:
        raise RunError(f"{source} holds no {GATE}")
    if netlist.cell(GATE) != GATE_CELL:
        raise RunError(f"{GATE} is a {netlist.cell(GATE)}, not a {GATE_CELL}")
    register_net = netlist.pin(GATE, "B_N")
    gated_net = netlist.pin(GATE, "Y")
    loads = netlist.loads.get(gated_net, [])
    if not loads:
        raise RunError(f"{GATE} drives nothing on {gated_net}")

    start, end = instance_span(text, GATE)
    start = text.rfind("\n", 0, start) + 1
    text = text[:start] + re.sub(r"^[ \t]*\n", "", text[end + 1:], count=1)
    text = insert_before_end(text, f" assign {reference(gated_net)} = {reference(register_net)};\n")
    write(target, text, f"bist_gate.py bypass: {source} with {GATE} bypassed")

    print(f"{GATE} removed, {gated_net} driven from {register_net} ({len(loads)} loads: "
          + ", ".join(f"{name}/{pin}" for name, pin in loads[:4]) + (" ..." if len(loads) > 4 else "")
          + ")")
    print(f"written {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("apply", "bypass"):
        command = commands.add_parser(name)
        command.add_argument("--netlist", required=True)
        command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "apply":
            apply_gate(args.netlist, args.out)
        else:
            bypass_gate(args.netlist, args.out)
    except RunError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
