#!/usr/bin/env python3
# ==============================================================================
# check_scan.py : placed scan chains against their rules
# ==============================================================================
"""check_scan.py [--self-test] [--lef LEF].. DEF CHAINS

Traces the eight scan chains of a placed DEF of ttm_chip from their ADC pads
to their tail buffers and holds them to the rules of the test plan: every
scan flop on one chain, lengths within 2 flops, no hop between scan cells
over 250 um, a lockup latch exactly where the clock changes (the scan input
counting as clk_adc), no TAP, TDO or first synchronizer stage on a chain,
and CHAINS (the chain report) true to the netlist. Exits 1 on any miss, and 2 when the check cannot run.
--self-test moves one chain flop 1 mm in a copy of the DEF and passes only if
the check then fails on its hop.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHAINS = 8
BALANCE = 2
HOP_LIMIT_UM = 250.0
HEADS = [f"pad_adc_i_{bit}" for bit in range(4)] + [f"pad_adc_q_{bit}" for bit in range(4)]
HEAD_CLOCK = ("pad_clk_adc", False)
TAIL = "u_core/u_scan_tail_{}"
LOCKUP = "sg13g2_dllrq_1"
EXCLUDED = (re.compile(r".*/u_tap/.*"), re.compile(r"u_tdo/.*"), re.compile(r".*/u_stage1"))


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------

def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "outputs": set()}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    units, cells, nets = None, {}, {}
    section, statement = None, ""
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS"):
                    units = int(stripped.split()[3])
                elif stripped.startswith("COMPONENTS") or stripped.startswith("NETS"):
                    section = stripped.split()[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            statement += " " + stripped
            if not stripped.endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    cells[plain(match.group(1))] = (match.group(2), int(match.group(3)),
                                                    int(match.group(4)), match.group(5))
            else:
                name = plain(text.split()[1])
                body = text.split("+")[0]
                nets[name] = [(plain(inst), pin) for inst, pin in
                              re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body) if inst != "PIN"]
    if units is None or not cells or not nets:
        raise CannotRun(f"{path} has no units, components or nets")
    return units, cells, nets


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, units, cells, nets, masters):
        self.units, self.cells, self.nets, self.masters = units, cells, nets, masters
        self.pin_net, self.driver = {}, {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pin_net[(inst, pin)] = net
                master = cells.get(inst, ("",))[0]
                if master not in masters:
                    raise CannotRun(f"no LEF gives the master {master} of {inst}")
                if pin in masters[master]["outputs"]:
                    self.driver[net] = (inst, pin)

    def master(self, inst):
        return self.cells[inst][0]

    def centre(self, inst):
        master, x, y, orient = self.cells[inst]
        width, height = self.masters[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x / self.units + width / 2, y / self.units + height / 2

    def clock_of(self, net):
        # Pad and polarity behind buffers, inverters and clock gates
        inverted = False
        for _ in range(200):
            if net not in self.driver:
                return ("unclocked", inverted)
            inst, _ = self.driver[net]
            master = self.master(inst)
            if master.startswith("sg13g2_IOPad"):
                return (inst.split("/")[0], inverted)
            if re.match(r"sg13g2_\w*gcp_", master):
                net = self.pin_net.get((inst, "CLK"))
            elif master.startswith("sg13g2_inv_"):
                inverted = not inverted
                net = self.pin_net.get((inst, "A"))
            elif master.startswith("sg13g2_buf_"):
                net = self.pin_net.get((inst, "A"))
            else:
                return ("unclocked", inverted)
        return ("unclocked", inverted)

    def scan_loads(self, net, inverted=False, depth=0):
        # Scan inputs reached from a net through buffers, inverters and the
        # delay cells of hold repair
        found = []
        for inst, pin in self.nets.get(net, []):
            master = self.master(inst)
            if (inst, pin) == self.driver.get(net):
                continue
            if pin == "SCD" or (master == LOCKUP and pin == "D") or \
                    (pin == "A" and re.fullmatch(TAIL.format(r"\d+"), inst)):
                found.append((inst, pin, inverted))
            elif pin == "A" and depth < 40 and re.match(r"sg13g2_(buf_|inv_|dlygate)", master):
                output = self.pin_net.get((inst, "Y" if "inv" in master else "X"))
                if output:
                    found += self.scan_loads(output, inverted ^ ("inv" in master), depth + 1)
        return found


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def read_report(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                raise CannotRun(f"{path}: line '{line.strip()}' is not 'chain length lockups head tail'")
            rows[int(fields[0])] = (int(fields[1]), int(fields[2]), fields[3], fields[4])
    if sorted(rows) != list(range(CHAINS)):
        raise CannotRun(f"{path} lists chains {sorted(rows)}, not 0 to {CHAINS - 1}")
    return rows


def check(def_path, report_path, lef_paths):
    misses, notes = [], []
    netlist = Netlist(*read_def(def_path), read_lef(lef_paths))
    report = read_report(report_path)
    scan_flops = {inst for inst, cell in netlist.cells.items() if cell[0].startswith("sg13g2_sdf")}
    on_chain = {}
    lengths = []
    longest = (0.0, "")

    for chain in range(CHAINS):
        pad = next((inst for inst in netlist.cells if inst.startswith(HEADS[chain] + "/")
                    and netlist.master(inst).startswith("sg13g2_IOPad")), None)
        net = netlist.pin_net.get((pad, "p2c")) if pad else None
        if net is None:
            misses.append(f"chain {chain}: no net from the pad {HEADS[chain]}")
            lengths.append(0)
            continue

        flops, lockups = [], 0
        previous, previous_clock, latch = None, HEAD_CLOCK, None
        while True:
            loads = netlist.scan_loads(net)
            if len(loads) != 1:
                misses.append(f"chain {chain}: {len(loads)} scan inputs on net {net} after "
                              f"{previous or HEADS[chain]}")
                break
            inst, pin, inverted = loads[0]
            if inverted:
                misses.append(f"chain {chain}: the path into {inst} inverts")
            if inst in on_chain:
                misses.append(f"chain {chain}: {inst} is also on chain {on_chain[inst]}")
                break
            if pin == "A":
                if inst != TAIL.format(chain):
                    misses.append(f"chain {chain}: ends in {inst}, not {TAIL.format(chain)}")
                if latch:
                    misses.append(f"chain {chain}: lockup latch {latch} before the tail")
                break
            if previous is not None:
                hop = sum(abs(a - b) for a, b in zip(netlist.centre(previous), netlist.centre(inst)))
                if hop > longest[0]:
                    longest = (hop, f"{previous} to {inst}")
                if hop > HOP_LIMIT_UM:
                    misses.append(f"chain {chain}: {hop:.0f} um from {previous} to {inst}")
            on_chain[inst] = chain
            if netlist.master(inst) == LOCKUP:
                if latch:
                    misses.append(f"chain {chain}: two lockup latches in a row at {inst}")
                latch = inst
                lockups += 1
                gate = netlist.clock_of(netlist.pin_net.get((inst, "GATE_N")))
                if gate != previous_clock:
                    misses.append(f"chain {chain}: lockup {inst} runs on {gate}, not on the "
                                  f"launching clock {previous_clock}")
                reset = netlist.driver.get(netlist.pin_net.get((inst, "RESET_B")))
                if not reset or netlist.master(reset[0]) != "sg13g2_tiehi":
                    misses.append(f"chain {chain}: lockup {inst} has RESET_B not tied high")
            else:
                clock = netlist.clock_of(netlist.pin_net.get((inst, "CLK")))
                if latch is None and clock != previous_clock:
                    misses.append(f"chain {chain}: {clock[0]} flop {inst} follows {previous_clock[0]} "
                                  f"without a lockup latch")
                if latch is not None and clock == previous_clock:
                    misses.append(f"chain {chain}: lockup {latch} stands where the clock stays "
                                  f"{clock[0]}")
                if any(pattern.fullmatch(inst) for pattern in EXCLUDED):
                    misses.append(f"chain {chain}: {inst} is kept off the chains by the plan")
                if not netlist.master(inst).startswith("sg13g2_sdf"):
                    misses.append(f"chain {chain}: {inst} is no scan flop")
                flops.append(inst)
                previous_clock, latch = clock, None
            previous = inst
            net = netlist.pin_net.get((inst, "Q"))
            if net is None:
                misses.append(f"chain {chain}: {inst} drives no net")
                break

        lengths.append(len(flops))
        length, listed_lockups, head, tail = report[chain]
        found = (len(flops), lockups, flops[0] if flops else "-", flops[-1] if flops else "-")
        if found != (length, listed_lockups, head, tail):
            misses.append(f"chain {chain}: the report gives {length} {listed_lockups} {head} {tail}, "
                          f"the netlist {' '.join(str(value) for value in found)}")
        notes.append(f"chain {chain}: {len(flops)} flops, {lockups} lockups, {flops[0] if flops else '-'} "
                     f"to {flops[-1] if flops else '-'}")

    off = scan_flops - set(on_chain)
    if off:
        misses.append(f"flops: {len(off)} scan flops on no chain, such as {sorted(off)[0]}")
    if lengths and max(lengths) - min(lengths) > BALANCE:
        misses.append(f"balance: chains from {min(lengths)} to {max(lengths)} flops")
    notes.append(f"{sum(lengths)} flops on chains of {min(lengths)} to {max(lengths)}, longest hop "
                 f"{longest[0]:.1f} um ({longest[1]})")
    return misses, notes


# ------------------------------------------------------------------------------
# Self-test
# ------------------------------------------------------------------------------

def self_test(def_path, report_path, lef_args):
    """A copy of the DEF with the second flop of chain 0 moved 1 mm must fail."""
    netlist = Netlist(*read_def(def_path), read_lef(lef_args[1::2]))
    pad = next(inst for inst in netlist.cells if inst.startswith(HEADS[0] + "/")
               and netlist.master(inst).startswith("sg13g2_IOPad"))
    first = netlist.scan_loads(netlist.pin_net[(pad, "p2c")])[0][0]
    second = netlist.scan_loads(netlist.pin_net[(first, "Q")])[0][0]
    with tempfile.TemporaryDirectory() as folder:
        bad = os.path.join(folder, "moved_flop.def")
        moved = False
        with open(def_path) as source, open(bad, "w") as target:
            for line in source:
                words = line.split()
                if not moved and len(words) > 2 and words[0] == "-" and plain(words[1]) == second:
                    line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  lambda m: f"( {int(m.group(1)) + 1000 * netlist.units} {m.group(2)} )",
                                  line, count=1)
                    moved = True
                target.write(line)
        if not moved:
            raise CannotRun(f"self-test found no line for {second}")
        result = subprocess.run([sys.executable, os.path.abspath(__file__)] + lef_args + [bad, report_path],
                                capture_output=True, text=True)
        if result.returncode != 1 or f" to {second}" not in result.stdout:
            print(result.stdout + result.stderr)
            print("SELF-TEST FAIL: a flop moved 1 mm off its chain was not caught")
            return 1
        print(f"SELF-TEST PASS: moving {second} 1 mm was caught")
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("chains")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()

    lefs = args.lef
    if not lefs:
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2/lef")
        srams = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
        lefs = [os.path.join(platform, name) for name in
                ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
        lefs += [os.path.join(srams, f"RM_IHPSG13_{m}_c2_bm_bist.lef")
                 for m in ("1P_512x32", "1P_256x32", "2P_256x32")]

    try:
        for path in [args.def_file, args.chains] + lefs:
            if not os.path.isfile(path):
                raise CannotRun(f"{path} is missing")
        if args.self_test:
            passed_on = []
            for lef in lefs:
                passed_on += ["--lef", lef]
            return self_test(args.def_file, args.chains, passed_on)
        misses, notes = check(args.def_file, args.chains, lefs)
    except CannotRun as problem:
        print(f"CHECK ERROR: {problem}")
        return 2

    for note in notes:
        print("note: " + note)
    for miss in misses:
        print("MISS " + miss)
    print(f"{'CHECK FAIL' if misses else 'CHECK PASS'}: {len(misses)} misses in {args.def_file}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
