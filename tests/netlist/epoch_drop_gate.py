#!/usr/bin/env python3
# ==============================================================================
# epoch_drop_gate.py : epoch and drop-flag ECO in a netlist copy
# ==============================================================================
"""epoch_drop_gate.py --netlist NETLIST --out COPY [--channels N]

Writes into a copy of a netlist the gates that the ECO of release 2.4 adds to
the routed database: in each tracking channel the wrap term of the epoch
gated by code_carry != 0, and the MBIST drop flag fed by (writing AND
acq_enable) OR acq_busy. The nets are found as the ECO finds them, and the
copy is checked by the functions of its nets.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests" / "netlist"))
sys.path.insert(0, str(ROOT / "flow"))

import eco_targets  # noqa: E402
from enable_gate import reference, set_pin, write  # noqa: E402
from netsim import RunError, read_netlist  # noqa: E402


def insert(source, target, channels):
    text = read_netlist(source)
    netlist = eco_targets.Netlist(source)
    try:
        epochs = [eco_targets.epoch_targets(netlist, channel) for channel in range(channels)]
        drop = eco_targets.drop_target(netlist)
    except eco_targets.TargetError as error:
        raise RunError(str(error)) from error

    wires = []
    cells = []
    for found in epochs:
        prefix = re.sub(r"code_carry\[0\]$", "", found["carry"][0])
        stalled = prefix + "wrap_stalled"
        advanced = prefix + "wrap_advanced"
        wires += [stalled, advanced]
        cells.append(f" sg13g2_o21ai_1 {reference(prefix + 'wrap_carry_gate')} "
                     f"(.A1({reference(found['carry'][0])}),\n    .A2({reference(found['carry'][1])}),\n"
                     f"    .B1({reference(found['wrap'])}),\n    .Y({reference(stalled)}));")
        cells.append(f" sg13g2_inv_1 {reference(prefix + 'wrap_advanced_gate')} "
                     f"(.A({reference(stalled)}),\n    .Y({reference(advanced)}));")
        for name, pin in found["loads"]:
            text = set_pin(text, name, pin, reference(advanced))
        print(f"channel {found['channel']}: {found['wrap']} gated by code_carry into "
              f"{', '.join(f'{name}/{pin}' for name, pin in found['loads'])}")

    prefix = re.sub(r"writing$", "", drop["writing"])
    source_net = prefix + "drop_source"
    wires.append(source_net)
    cells.append(f" sg13g2_a21o_1 {reference(prefix + 'drop_gate')} (.A1({reference(drop['writing'])}),\n"
                 f"    .A2({reference(drop['enable'])}),\n    .B1({reference(drop['busy'])}),\n"
                 f"    .X({reference(source_net)}));")
    text = set_pin(text, drop["gate"], drop["pin"], reference(source_net))
    print(f"drop flag: {drop['gate']}/{drop['pin']} takes {source_net}")

    first_wire = re.search(r"^\s*wire\s", text, re.M)
    end = text.rfind("endmodule")
    if first_wire is None or end < 0:
        raise RunError(f"{source}: no wire declaration or endmodule found")
    text = (text[:first_wire.start()] + "".join(f" wire {reference(net)};\n" for net in wires)
            + text[first_wire.start():end] + "\n".join(cells) + "\n" + text[end:])
    write(target, text, f"epoch_drop_gate.py: {source} with the epoch and drop-flag ECO")
    check(target, channels)
    print(f"written {target}")


# ------------------------------------------------------------------------------
# Check of the copy
# ------------------------------------------------------------------------------
# The old epoch function must be gone and the new one present in each
# channel, and the flag's gate must take the drop source

def check(path, channels):
    netlist = eco_targets.Netlist(path)
    for channel in range(channels):
        prefix = eco_targets.CHANNEL.format(channel)
        inputs = {}
        for bit in range(11):
            inputs[netlist.flop_output(f"{prefix}half_chip[{bit}]")[1]] = bit
        for bit in range(2):
            inputs[netlist.flop_output(f"{prefix}code_carry[{bit}]")[1]] = 11 + bit
        values, full = netlist.cone_functions(inputs)

        def old(value):
            return value & 0x7FF == 2045 or (value & 0x7FF == 0 and value >> 11 == 2)

        def new(value):
            return (value & 0x7FF == 2045 and value >> 11 != 0) or (value & 0x7FF == 0 and value >> 11 == 2)

        old_table = eco_targets.table(13, old)
        new_table = eco_targets.table(13, new)
        masks = set(values.values())
        if old_table in masks or full ^ old_table in masks:
            raise RunError(f"channel {channel}: {path} still holds the old epoch")
        if new_table not in masks and full ^ new_table not in masks:
            raise RunError(f"channel {channel}: no net of {path} carries the new epoch")
    flag, _ = netlist.flop_output(eco_targets.WRITER_FLAG)
    gate, _ = netlist.driver[flag.pins["D"]]
    if not any(net.endswith("drop_source") for net in gate.pins.values()):
        raise RunError(f"{gate.name} does not take the drop source")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out")
    parser.add_argument("--channels", type=int, default=2)
    parser.add_argument("--check", action="store_true", help="only check NETLIST")
    args = parser.parse_args()
    try:
        if args.check:
            check(args.netlist, args.channels)
            print(f"{args.netlist} holds the epoch and drop-flag ECO")
        else:
            insert(args.netlist, args.out, args.channels)
    except RunError as error:
        sys.exit(f"epoch_drop_gate: {error}")


if __name__ == "__main__":
    main()
