#!/usr/bin/env python3
# ==============================================================================
# bist_gate.py : SRAM BIST select gate in a netlist copy
# ==============================================================================
"""Bypass the SRAM BIST select gate in a netlist copy."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from netsim import RunError, macro_instances, read_netlist  # noqa: E402
from patterns import Netlist, instance_span  # noqa: E402

REGISTER_NET = "u_core/u_mbist/bist_en"
SELECTS = 16

SELECT_PIN = re.compile(r"\.([AB]_BIST_EN)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)")


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write(path, text, note):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(f"// {note}\n" + text)


# ------------------------------------------------------------------------------
# Bypass
# ------------------------------------------------------------------------------

# Every BIST_EN pin of every SRAM moves onto the MBIST controller's register
# net, which is the design without its test_mode gate. The gate and any
# repeaters stay in the copy without loads.
def bypass_gate(source, target):
    text = read_netlist(source)
    netlist = Netlist(text)
    driver = netlist.drivers.get(REGISTER_NET)
    if driver is None:
        raise RunError(f"{source} has no driven net {REGISTER_NET}")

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
        for pin, net in pins:
            if net.strip().lstrip("\\").strip() == REGISTER_NET:
                raise RunError(f"{name}/{pin} is on {REGISTER_NET} already, so there is no gate to bypass")
        statement = SELECT_PIN.sub(lambda match: f".{match[1]}({reference(REGISTER_NET)})", statement)
        text = text[:start] + statement + text[end:]
        moved += [(name, pin, net.strip()) for pin, net in pins]
    if len(moved) != SELECTS:
        raise RunError(f"{len(moved)} BIST_EN pins found instead of {SELECTS}")
    write(target, text, f"bist_gate.py bypass: {source} with its BIST select gate bypassed")

    print(f"{len(moved)} BIST_EN pins moved to {REGISTER_NET} (Q of {driver[0]}):")
    for name, pin, net in sorted(moved):
        print(f"  {name}/{pin:9s}  was {net}")
    print(f"written {target}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("bypass")
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        bypass_gate(args.netlist, args.out)
    except RunError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
