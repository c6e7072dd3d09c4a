#!/usr/bin/env python3
# ==============================================================================
# plant_fault.py : one inverted register input in a netlist copy
# ==============================================================================

import argparse
import re
import sys

FAULT_NET = "eq_fault_d"
FAULT_CELL = "sg13g2_inv_1"

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)[ \t]*\(", re.M)
DATA_PIN = re.compile(r"\.D\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one register input inverted")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("register")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # The flip-flop keeps the RTL name with the cell suffix of synthesis
    # (u_core/u_host/irq$_DFF_PP0_)
    prefix = "\\" + args.register + "$"
    found = [m for m in INSTANCE.finditer(text) if m.group(2).startswith(prefix)]
    if len(found) != 1:
        sys.exit(f"plant_fault: {len(found)} flip-flops named {args.register}$*, not one")
    start = found[0].start()
    end = text.index(");", found[0].end()) + 2
    block = text[start:end]
    data = DATA_PIN.search(block)
    if not data:
        sys.exit(f"plant_fault: {found[0].group(2)} has no D pin")
    net = data.group(1).rstrip()

    # Inverter between the net and the D pin
    fault = (f"  wire {FAULT_NET};\n"
             f"  {FAULT_CELL} eq_fault (.A({net} ), .Y({FAULT_NET}));\n")
    block = block[:data.start()] + f".D({FAULT_NET})" + block[data.end():]
    with open(args.output, "w") as target:
        target.write(text[:start] + fault + block + text[end:])
    print(f"plant_fault: {found[0].group(2).strip()} takes the inverse of {net}")


if __name__ == "__main__":
    main()
