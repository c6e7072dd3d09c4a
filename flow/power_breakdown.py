#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py : workload power by group, unit, macro and clock gate
# ==============================================================================
"""Reads a sign-off output folder (its power, activity and layout segments)
and prints the workload power split by group, by unit and by macro, the
memory enables' duty, and the clock gates with the registers behind them."""

import argparse
import collections
import json
import re
import sys

UNITS = [
    ("capture/mixer", "u_core/u_capture/u_mixer/"),
    ("capture/halfband", "u_core/u_capture/u_halfband/"),
    ("capture/writer", "u_core/u_capture/u_writer/"),
    ("capture/other", "u_core/u_capture/"),
    ("adc_receiver", "u_core/u_adc_receiver/"),
    ("sample_fifo", "u_core/u_sample_fifo/"),
    ("acquisition/lane0", "u_core/u_acquisition/u_lane0/"),
    ("acquisition/lane1", "u_core/u_acquisition/u_lane1/"),
    ("acquisition/bank_router", "u_core/u_acquisition/u_bank_router/"),
    ("acquisition/frame_router", "u_core/u_acquisition/u_frame_router/"),
    ("acquisition/peak_finder", "u_core/u_acquisition/u_peak_finder/"),
    ("acquisition/sequencer", "u_core/u_acquisition/u_sequencer/"),
    ("acquisition/twiddle_init", "u_core/u_acquisition/u_twiddle_initializer/"),
    ("acquisition/code_segment", "u_core/u_acquisition/u_code_segment/"),
    ("acquisition/other", "u_core/u_acquisition/"),
    ("tracking/channel0", "u_core/u_tracking/g_channel[0]."),
    ("tracking/channel1", "u_core/u_tracking/g_channel[1]."),
    ("tracking/channel2", "u_core/u_tracking/g_channel[2]."),
    ("tracking/channel3", "u_core/u_tracking/g_channel[3]."),
    ("tracking/sequencer", "u_core/u_tracking/u_sequencer/"),
    ("tracking/other", "u_core/u_tracking/"),
    ("timestamp", "u_core/u_timestamp/"),
    ("host/spi", "u_core/u_host/u_spi/"),
    ("host/registers", "u_core/u_host/"),
    ("pps", "u_core/u_pps/"),
    ("transmit", "u_core/u_tx/"),
    ("tap", "u_core/u_tap/"),
    ("tap", "u_tdo/"),
    ("mbist", "u_core/u_mbist/"),
    ("core/other", "u_core/"),
]

MACRO_CELL = re.compile(r"^RM_IHPSG13_")
BANK = re.compile(r"^u_core/((?:work|twiddle|code|frame[01])_bank\d)/")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "A_DOUT", "B_DOUT"}


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def read_netlist(path):
    """Returns {instance: (cell, {pin: net})} of a flat gate-level netlist."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:]
    instances = {}
    pattern = re.compile(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\);", re.S)
    for statement in body.split(";\n"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "inout", "wire", "assign", "endmodule", "module"):
            continue
        match = pattern.match(statement + ";")
        if not match:
            continue
        cell, name, pins = match.groups()
        name = name.lstrip("\\")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            connections[pin] = net.strip().lstrip("\\").strip()
        instances[name] = (cell, connections)
    return instances


def read_power(path):
    power = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"unparsed power line: {line!r}")
            power[fields[0]] = (fields[1], float(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
    return power


def read_groups(path):
    groups = {}
    for line in open(path):
        if line.startswith("GROUP "):
            _, group, name = line.split(None, 2)
            groups[name.strip()] = group
    return groups


def read_spef_caps(path):
    """Returns {net: total capacitance in pF} of a SPEF file."""
    names = {}
    caps = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, name, cap = line.split()
                caps[names.get(name, name).replace("\\", "")] = float(cap)
            elif line.startswith("*") and not caps and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
    return caps


def read_pin_caps(path):
    """Returns {(cell, pin): capacitance in pF} of a Liberty file."""
    caps = {}
    cell = pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
        if match and cell and pin and (cell, pin) not in caps:
            caps[(cell, pin)] = float(match.group(1))
    return caps


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return activity


# ------------------------------------------------------------------------------
# Attribution
# ------------------------------------------------------------------------------

def unit_of(name):
    for unit, prefix in UNITS:
        if name.startswith(prefix):
            return unit
    return None


def attribute(instances, power):
    """Charges every leaf instance to a unit: named ones by their path, the
    rest to the units of the named cells that they feed, or else that feed
    them, split evenly."""
    loads = collections.defaultdict(list)
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            base = re.sub(r"\d+$", "", pin)
            if pin in OUTPUT_PINS or base in OUTPUT_PINS:
                drivers[net] = name
            else:
                loads[net].append(name)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            base = re.sub(r"\d+$", "", pin)
            if pin in OUTPUT_PINS or base in OUTPUT_PINS:
                outputs[name].append(net)
            elif net in drivers:
                inputs[name].append(drivers[net])

    def search(start, step):
        seen = {start}
        frontier = [start]
        for _ in range(40):
            found = collections.Counter()
            following = []
            for name in frontier:
                for neighbour in step(name):
                    if neighbour in seen:
                        continue
                    seen.add(neighbour)
                    unit = named.get(neighbour)
                    if unit:
                        found[unit] += 1
                    else:
                        following.append(neighbour)
            if found:
                return found
            frontier = following
            if not frontier:
                break
        return None

    def forward(name):
        for net in outputs.get(name, ()):
            yield from loads.get(net, ())

    def backward(name):
        yield from inputs.get(name, ())

    named = {}
    for name in instances:
        unit = unit_of(name)
        bank = BANK.match(name)
        if bank:
            unit = "macro/" + bank.group(1) if MACRO_CELL.match(instances[name][0]) else "wrapper/" + bank.group(1)
        if name.startswith("pad_"):
            unit = "pads"
        if unit:
            named[name] = unit
    shares = {}
    for name in power:
        if name in named:
            shares[name] = {named[name]: 1.0}
            continue
        if name not in instances:
            shares[name] = {"(no netlist)": 1.0}
            continue
        found = search(name, forward) or search(name, backward)
        if not found:
            shares[name] = {"(unattributed)": 1.0}
            continue
        total = sum(found.values())
        shares[name] = {unit: count / total for unit, count in found.items()}
    return shares


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of one configuration")
    parser.add_argument("--registers", type=int, default=40, help="register groups to list")
    parser.add_argument("--liberty", required=True, help="typical standard-cell Liberty, for pin capacitance")
    arguments = parser.parse_args()
    root = arguments.signoff.rstrip("/")
    power = read_power(f"{root}/power/instances.tsv")
    groups = read_groups(f"{root}/power/clocks.log")
    activity = read_activity(f"{root}/activity/activity.tcl")
    instances = read_netlist(f"{root}/layout/final.v")
    if not power or not groups or not activity or not instances:
        sys.exit("a sign-off segment is empty")

    def group_of(name, cell):
        if MACRO_CELL.match(cell):
            return "macro"
        if name.startswith("pad_") or cell.startswith("sg13g2_IOPad"):
            return "pad"
        return groups.get(name, "combinational")

    shares = attribute(instances, power)
    spef = read_spef_caps(f"{root}/parasitics/typ_1p20V_25C.spef")
    pin_caps = read_pin_caps(arguments.liberty)
    if not spef or not pin_caps:
        sys.exit("no SPEF nets or no Liberty pins read")

    # Groups
    by_group = collections.Counter()
    for name, (cell, internal, switching, leakage, total) in power.items():
        by_group[group_of(name, cell)] += total
    print("GROUPS (mW)")
    for group in ("clock", "sequential", "combinational", "macro", "pad"):
        print(f"  {group:<14} {by_group[group] * 1e3:8.3f}")
    print(f"  {'total':<14} {sum(by_group.values()) * 1e3:8.3f}")

    # The instances must add up to the sign-off's own figures
    figures = json.load(open(f"{root}/report.json"))["figures"]
    for group, figure in (("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
                          ("combinational", "combinational_power_mw"), ("macro", "macro_power_mw")):
        if figure not in figures or abs(by_group[group] * 1e3 - figures[figure]) > 0.01:
            sys.exit(f"{group}: {by_group[group] * 1e3:.3f} mW against the sign-off's {figures.get(figure)}")

    # Units
    table = collections.defaultdict(collections.Counter)
    for name, (cell, internal, switching, leakage, total) in power.items():
        group = group_of(name, cell)
        for unit, share in shares[name].items():
            table[unit][group] += total * share
    print("\nUNITS (mW)      clock  sequential  combinational  macro    pad    total")
    for unit in sorted(table, key=lambda unit: -sum(table[unit].values())):
        row = table[unit]
        print(f"  {unit:<26} {row['clock'] * 1e3:7.3f} {row['sequential'] * 1e3:7.3f} {row['combinational'] * 1e3:7.3f}"
              f" {row['macro'] * 1e3:7.3f} {row['pad'] * 1e3:6.3f} {sum(row.values()) * 1e3:8.3f}")

    # Memory enables
    print("\nMEMORY ENABLES (duty over the run)")
    for name, (cell, pins) in sorted(instances.items()):
        if not MACRO_CELL.match(cell):
            continue
        dotted = name.replace("/", ".")
        fields = []
        for port in ("A", "B"):
            if f"{port}_MEN" not in pins:
                continue
            men = activity.get(f"{dotted}.{port}_MEN")
            wen = activity.get(f"{dotted}.{port}_WEN")
            ren = activity.get(f"{dotted}.{port}_REN")
            if men is None or wen is None or ren is None:
                sys.exit(f"no activity on {name} port {port}")
            fields.append(f"{port}: MEN {men[1]:.4f} WEN {wen[1]:.4f} REN {ren[1]:.4f}")
        print(f"  {name:<44} {power[name][4] * 1e3:6.3f} mW  " + "  ".join(fields))

    # Clock gates and the registers behind them
    clock_root = {}
    for name, (cell, pins) in instances.items():
        if cell.startswith("sg13g2_slgcp"):
            clock_root[pins["GCLK"]] = name
    net_driver = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y", "GCLK"):
            if pin in pins:
                net_driver[pins[pin]] = name

    def gate_of(net):
        for _ in range(60):
            if net in clock_root:
                return clock_root[net]
            driver = net_driver.get(net)
            if driver is None:
                return "(root)"
            cell, pins = instances[driver]
            if cell.startswith("sg13g2_slgcp"):
                return driver
            net = pins.get("A", pins.get("CLK"))
            if net is None:
                return "(root)"
        return "(loop)"

    behind = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if groups.get(name) == "sequential" and "CLK" in pins:
            behind[gate_of(pins["CLK"])].append(name)
    print("\nCLOCK GATES (enable duty, registers behind, their power mW)")
    for gate in sorted(behind, key=lambda gate: -len(behind[gate])):
        registers = behind[gate]
        duty = activity.get(gate.replace("/", ".") + ".GATE", (0.0, float("nan")))[1] if gate[0] != "(" else 1.0
        total = sum(power[name][4] for name in registers if name in power)
        print(f"  {gate:<64} {duty:7.4f} {len(registers):6d} {total * 1e3:8.3f}")

    clock_trees(instances, power, groups, spef, pin_caps)

    # Register groups on ungated clocks
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for gate in behind:
        for name in behind[gate]:
            register = re.sub(r"(\[\d+\])*\$_\w+$", "", name)
            register = re.sub(r"\$.*$", "", register)
            entry = registers[(gate, register)]
            entry[0] += 1
            entry[1] += power[name][4] if name in power else 0.0
            pins = instances[name][1]
            q = activity.get(name.replace("/", ".") + ".Q", (0.0, 0.0))[0]
            entry[2] += q
    def duty_of(gate):
        if gate[0] == "(":
            return 1.0
        return activity.get(gate.replace("/", ".") + ".GATE", (0.0, 0.0))[1]

    print("\nREGISTERS ON CLOCKS ENABLED OVER HALF THE TIME (bits, power mW, mean Q toggles per clk_core cycle)")
    rows = [(key, value) for key, value in registers.items() if duty_of(key[0]) >= 0.5]
    rows.sort(key=lambda row: -row[1][1])
    for (gate, register), (bits, total, toggles) in rows[:arguments.registers]:
        print(f"  {register:<70} {bits:5d} {total * 1e3:7.3f} {toggles / bits / 120e6:8.5f}")
    quiet = sum(value[1] for key, value in rows if value[2] / value[0] / 120e6 < 0.05)
    print(f"  registers on such clocks: {sum(value[0] for key, value in rows)}, "
          f"{sum(value[1] for key, value in rows) * 1e3:.3f} mW; with Q toggling in under 5% of cycles: {quiet * 1e3:.3f} mW")


def clock_trees(instances, power, groups, spef, pin_caps):
    """Prints each clock tree by level: buffers and gates, their power, and
    the wire and pin capacitance that they drive."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and re.sub(r"\d+$", "", pin) not in OUTPUT_PINS:
                loads[net].append((name, pin))
    print("\nCLOCK TREES (level: buffers, gates, cell power mW, wire pF, pin pF)")
    for clock, pad in (("clk_core", "pad_clk_core/u_cell"), ("clk_adc", "pad_clk_adc/u_cell"), ("tck", "pad_tck/u_cell")):
        if pad not in instances:
            sys.exit(f"no pad {pad}")
        frontier = [instances[pad][1]["p2c"]]
        level = 0
        totals = collections.Counter()
        while frontier:
            level += 1
            following = []
            row = collections.Counter()
            for net in frontier:
                row["wire"] += spef.get(net, 0.0)
                for name, pin in loads.get(net, ()):
                    cell, pins = instances[name]
                    row["pin"] += pin_caps.get((cell, pin), 0.0)
                    if groups.get(name) != "clock":
                        row["sinks"] += 1
                        continue
                    row["gates" if "slgcp" in cell else "buffers"] += 1
                    row["power"] += power[name][4] if name in power else 0.0
                    for output in ("X", "Y", "GCLK"):
                        if output in pins:
                            following.append(pins[output])
            print(f"  {clock:<9} {level:3d}  buffers {row['buffers']:5d}  gates {row['gates']:3d}  sinks {row['sinks']:5d}"
                  f"  {row['power'] * 1e3:7.3f} mW  wire {row['wire']:8.3f} pF  pins {row['pin']:8.3f} pF")
            totals.update(row)
            frontier = following
            if level > 60:
                sys.exit(f"clock tree of {clock} does not end")
        print(f"  {clock:<9} all  buffers {totals['buffers']:5d}  gates {totals['gates']:3d}  sinks {totals['sinks']:5d}"
              f"  {totals['power'] * 1e3:7.3f} mW  wire {totals['wire']:8.3f} pF  pins {totals['pin']:8.3f} pF")


if __name__ == "__main__":
    main()
