#!/usr/bin/env python3
# ==============================================================================
# patterns.py : prepare and judge the scan capture pattern runs
# ==============================================================================
"""Prepare and judge the scan capture pattern runs."""

import argparse
import collections
import json
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from netsim import (BENCH_DIR, BIST_WATCH, CHAINS, ENABLE_WATCH, TIMEOUT_STATUS, RunError,  # noqa: E402
                    bist_summary, enable_summary, macro_instances, plain, read_chains, read_netlist,
                    write_bist_watch, write_enable_watch)

DOMAINS = {"core": "clk_core", "adc": "clk_adc"}
FIXED_LOADS = ["zeros", "ones", "alternate", "alternate_inverse"]
BENCH = "pattern_tb"
MBIST_PASSED = re.compile(r"^MBIST_STATUS 0x000000000003 ", re.M)
COLLISION_SUMMARY = re.compile(r"^collisions: (\d+) at capture edges, (\d+) at shift edges, "
                               r"marking (on|off)$", re.M)
COLLISION_WATCH = "collision_banks.svh"

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s(){},]*)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI", "p2c"}
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")

MASK32 = 0xFFFFFFFF
SHOWN = 12


# ------------------------------------------------------------------------------
# Pattern set
# ------------------------------------------------------------------------------

def read_pattern_set(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise RunError(f"pattern set {path} is missing")
    patterns = []
    chunk = 0
    lengths = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        where = f"{path}:{number}"
        if fields[0] == "set":
            set_flops(patterns, fields[1:], where)
            continue
        if fields[0] == "load":
            explicit_load(patterns, fields[1:], where)
            continue
        if fields[0] == "lengths":
            if patterns or lengths or len(fields) != CHAINS + 1 or not all(f.isdigit() for f in fields[1:]):
                raise RunError(f"{where}: expected 'lengths' with {CHAINS} chain lengths ahead of the patterns")
            lengths = [int(field) for field in fields[1:]]
            continue
        if fields[0] == "chunk":
            if len(fields) != 2 or not fields[1].isdigit() or int(fields[1]) <= chunk:
                raise RunError(f"{where}: expected 'chunk N' with N rising")
            chunk = int(fields[1])
            continue
        if len(fields) != 3 or not fields[0].isdigit():
            raise RunError(f"{where}: expected 'pattern domain load'")
        index, domain, load = int(fields[0]), fields[1], fields[2]
        if patterns and index != patterns[-1]["index"] + 1:
            raise RunError(f"{where}: pattern {index} out of order")
        if domain not in DOMAINS:
            raise RunError(f"{where}: domain {domain} is neither core nor adc")
        if load not in FIXED_LOADS + ["explicit"] and not re.fullmatch(r"[0-9a-f]{8}", load):
            raise RunError(f"{where}: load {load} is no fixed load, explicit load or 8-digit seed")
        if re.fullmatch(r"0{8}", load):
            raise RunError(f"{where}: seed 0 gives no sequence")
        if load == "explicit" and lengths is None:
            raise RunError(f"{where}: an explicit load needs the 'lengths' line of the set")
        patterns.append({"index": index, "domain": domain, "load": load, "set": {}, "chunk": chunk})
        if load == "explicit":
            patterns[-1]["bits"] = {}
            patterns[-1]["lengths"] = lengths
    if not patterns:
        raise RunError(f"pattern set {path} holds no patterns")
    for pattern in patterns:
        if pattern["load"] == "explicit" and len(pattern["bits"]) != CHAINS:
            raise RunError(f"{path}: pattern {pattern['index']} has loads for {len(pattern['bits'])} "
                           f"of {CHAINS} chains")
    return patterns


# 'load INDEX CHAIN HEX' gives the explicit load of one chain, where bit p of
# the number is position p from the head
def explicit_load(patterns, fields, where):
    if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() \
            or not re.fullmatch(r"[0-9a-f]+", fields[2]):
        raise RunError(f"{where}: expected 'load INDEX CHAIN HEX'")
    if not patterns or patterns[-1]["index"] != int(fields[0]) or patterns[-1]["load"] != "explicit":
        raise RunError(f"{where}: a load line must follow its explicit pattern {fields[0]}")
    pattern = patterns[-1]
    chain = int(fields[1])
    if chain >= CHAINS or str(chain) in pattern["bits"]:
        raise RunError(f"{where}: chain {chain} is out of range or given twice")
    if int(fields[2], 16) >> pattern["lengths"][chain]:
        raise RunError(f"{where}: the load is longer than chain {chain}")
    pattern["bits"][str(chain)] = fields[2]


# 'set INDEX FLOP=VALUE ...' gives named flops of a pattern's load their own
# value, which prepare resolves to chain positions
def set_flops(patterns, fields, where):
    if len(fields) < 2 or not fields[0].isdigit() or int(fields[0]) >= len(patterns):
        raise RunError(f"{where}: expected 'set INDEX FLOP=VALUE ...' after pattern INDEX")
    flops = patterns[int(fields[0])]["set"]
    for field in fields[1:]:
        name, _, value = field.rpartition("=")
        if not name or value not in ("0", "1"):
            raise RunError(f"{where}: '{field}' is not FLOP=0 or FLOP=1")
        if name in flops:
            raise RunError(f"{where}: {name} is set twice in pattern {fields[0]}")
        flops[name] = int(value)


# A flop is named in full or without the register suffix that synthesis
# appends ('$_DFF_PN0_' and the like)
def resolve_flops(patterns, chains):
    places = collections.defaultdict(list)
    for chain, trace in enumerate(chains):
        for position, (flop, _, _) in enumerate(trace["positions"]):
            places[flop].append((chain, position))
            short = re.sub(r"\$.*$", "", flop)
            if short != flop:
                places[short].append((chain, position))
    for pattern in patterns:
        overrides = []
        for name, value in pattern["set"].items():
            found = places.get(name, [])
            if len(found) != 1:
                raise RunError(f"pattern {pattern['index']}: {name} names {len(found)} flops on the chains")
            overrides.append([*found[0], value])
        pattern["overrides"] = sorted(overrides)


def pattern_bits(pattern, chain, length):
    if pattern["load"] == "explicit":
        if pattern["lengths"][chain] != length:
            raise RunError(f"pattern {pattern['index']}: chain {chain} has {length} flops, the set "
                           f"was made for {pattern['lengths'][chain]}")
        value = int(pattern["bits"][str(chain)], 16)
        return [(value >> position) & 1 for position in range(length)]
    bits = load_bits(pattern["load"], chain, length)
    for place, position, value in pattern.get("overrides", []):
        if place == chain:
            bits[position] = value
    return bits


def select_patterns(patterns, selection, chunk=None):
    if chunk is not None:
        patterns = [pattern for pattern in patterns if pattern["chunk"] == chunk]
        if not patterns:
            raise RunError(f"the set holds no chunk {chunk}")
    if not selection:
        return patterns
    by_index = {pattern["index"]: pattern for pattern in patterns}
    chosen = []
    for part in selection.split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise RunError(f"selection {selection} is not a list of indices and ranges")
        chosen += range(int(first), int(last or first) + 1)
    if any(index not in by_index for index in chosen) or len(set(chosen)) != len(chosen):
        raise RunError(f"selection {selection} repeats a pattern or names one outside the set")
    return [by_index[index] for index in chosen]


def xorshift(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


# Flop values from head (position 0) to tail. Each chain of a seeded load has a
# stream of its own, so a chain's bits do not depend on the other lengths.
def load_bits(load, chain, length):
    if load == "zeros":
        return [0] * length
    if load == "ones":
        return [1] * length
    if load == "alternate":
        return [position & 1 for position in range(length)]
    if load == "alternate_inverse":
        return [1 - (position & 1) for position in range(length)]
    state = (int(load, 16) ^ (0x9E3779B9 * (chain + 1))) & MASK32 or 1
    for _ in range(8):
        state = xorshift(state)
    bits = []
    while len(bits) < length:
        state = xorshift(state)
        bits += [(state >> bit) & 1 for bit in range(32)]
    return bits[:length]


# ------------------------------------------------------------------------------
# Netlist connectivity
# ------------------------------------------------------------------------------

class Netlist:
    def __init__(self, text):
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for cell, name, body in STATEMENT.findall(text):
            if cell == "module":
                continue
            name = plain(name)
            pins = {pin: plain(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (cell, pins)
            pad_out = cell.startswith(("sg13g2_IOPadOut", "sg13g2_IOPadTriOut"))
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS or (pad_out and pin == "pad"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.cells[name][0]

    def pin(self, name, pin):
        net = self.cells[name][1].get(pin)
        if not net:
            raise RunError(f"{name} has no net on pin {pin}")
        return net

    def scan_flops(self):
        return {name for name, (cell, _) in self.cells.items() if cell.startswith("sg13g2_sdf")}

    # Input pad behind a net
    def source(self, net, clock):
        parity = 0
        passed = []
        for _ in range(500):
            if net not in self.drivers:
                return None, f"net {net} has no driver"
            name, _ = self.drivers[net]
            cell, pins = self.cells[name]
            if cell.startswith("sg13g2_IOPadIn"):
                return (pins.get("pad"), parity, passed), ""
            if BUFFER.match(cell):
                net = pins.get("A")
            elif cell.startswith("sg13g2_inv"):
                net = pins.get("A")
                parity ^= 1
            elif clock and cell.startswith("sg13g2_slgcp"):
                passed.append(name)
                net = pins.get("CLK")
            elif not clock and cell.startswith("sg13g2_dllrq"):
                passed.append(name)
                net = pins.get("D")
            else:
                return None, f"net {net} is driven by {cell} {name}"
        return None, "no pad within 500 cells"

    # Scan inputs fed by a net
    def scan_successors(self, net):
        found = []
        stack = [(net, 0, ())]
        seen = set()
        while stack:
            net, parity, latches = stack.pop()
            if not net or net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, ()):
                cell, pins = self.cells[name]
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append((name, parity, latches))
                elif pin == "A" and BUFFER.match(cell):
                    stack.append((pins.get("X"), parity, latches))
                elif pin == "A" and cell.startswith("sg13g2_inv"):
                    stack.append((pins.get("Y"), parity ^ 1, latches))
                elif pin == "D" and cell.startswith("sg13g2_dllrq"):
                    stack.append((pins.get("Q"), parity, latches + (name,)))
        return found


def scan_in_port(chain):
    return f"adc_i[{chain}]" if chain < 4 else f"adc_q[{chain - 4}]"


def clock_domain(netlist, name, pin):
    source, why = netlist.source(netlist.pin(name, pin), clock=True)
    if source is None:
        raise RunError(f"clock of {name} not traced to a pad: {why}")
    port, parity, _ = source
    domain = {"clk_core": "core", "clk_adc": "adc"}.get(port)
    if domain is None:
        raise RunError(f"{name} is clocked from {port}, not from clk_core or clk_adc")
    return domain, parity


# Chains from scan-in pad to tail
def trace_chains(netlist, rows):
    all_flops = netlist.scan_flops()
    taken = set()
    chains = []
    for chain in range(CHAINS):
        length, lockups, head, tail = rows[chain]
        if head not in netlist.cells or not netlist.cell(head).startswith("sg13g2_sdf"):
            raise RunError(f"chain {chain}: {head} is no scan flop of the netlist")
        source, why = netlist.source(netlist.pin(head, "SCD"), clock=False)
        if source is None or source[0] != scan_in_port(chain):
            raise RunError(f"chain {chain}: scan input of {head} does not come from "
                           f"{scan_in_port(chain)} ({why or source[0]})")
        parity = source[1]
        positions = []
        latches = [(latch, 0) + clock_domain(netlist, latch, "GATE_N") for latch in source[2]]
        flop = head
        while True:
            if flop in taken:
                raise RunError(f"chain {chain}: {flop} is reached twice")
            taken.add(flop)
            domain, clock_parity = clock_domain(netlist, flop, "CLK")
            if clock_parity:
                raise RunError(f"chain {chain}: {flop} takes an inverted clock")
            positions.append([flop, domain, parity])
            following = netlist.scan_successors(netlist.pin(flop, "Q"))
            if not following:
                break
            if len(following) > 1:
                raise RunError(f"chain {chain}: {flop} drives the scan inputs of "
                               + ", ".join(name for name, _, _ in following))
            flop, step, passed = following[0]
            parity ^= step
            for latch in passed:
                latches.append((latch, len(positions)) + clock_domain(netlist, latch, "GATE_N"))
        if len(positions) != length or flop != tail:
            raise RunError(f"chain {chain}: traced {len(positions)} flops from {head} to {flop}, "
                           f"the report gives {length} to {tail}")
        if len(latches) != lockups:
            raise RunError(f"chain {chain}: {len(latches)} lockup latches traced, "
                           f"the report gives {lockups}")
        chains.append({"positions": positions, "lockups": latches})
    if taken != all_flops:
        raise RunError(f"chains hold {len(taken)} flops, the netlist has {len(all_flops)} scan flops")
    return chains


def print_chains(chains):
    print("chain  length  clk_core  clk_adc  crossings  lockup latches")
    for chain, trace in enumerate(chains):
        positions = trace["positions"]
        domains = [domain for _, domain, _ in positions]
        crossings = sum(1 for before, after in zip(domains, domains[1:]) if before != after)
        latches = ", ".join(f"{name} at {position} ({DOMAINS[domain]})"
                            for name, position, domain, _ in trace["lockups"])
        print(f"{chain:5d}  {len(positions):6d}  {domains.count('core'):8d}  "
              f"{domains.count('adc'):7d}  {crossings:9d}  {latches or 'none'}")


# ------------------------------------------------------------------------------
# Planted stuck net
# ------------------------------------------------------------------------------

def instance_span(text, name):
    escaped = re.escape("\\" + name) + r"\s" if not re.fullmatch(r"\w+", name) else \
        rf"\b{re.escape(name)}\b"
    match = re.search(rf"^\s*\w+\s+{escaped}\s*\(", text, re.M)
    if not match:
        raise RunError(f"instance {name} not found in the netlist text")
    end = text.find(";", match.end())
    return match.start(), end


def tie_input(text, netlist, name, pin, value):
    if name not in netlist.cells or not netlist.cell(name).startswith("sg13g2_sdf"):
        raise RunError(f"{name} is no scan flop of the netlist")
    net = netlist.pin(name, pin)
    start, end = instance_span(text, name)
    statement = text[start:end]
    changed, count = re.subn(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", f".{pin}(1'b{value})",
                             statement)
    if count != 1:
        raise RunError(f"pin {pin} of {name} found {count} times")
    return text[:start] + changed + text[end:], net


# A stuck-at fault at any pin of a cell, pad or macro: an input pin is tied,
# and an output pin is left open while its net is tied. A bus pin (NAME[k])
# is found in the pin's concatenation, whose first net is its highest bit.
def plant_stuck(text, name, pin, value):
    start, end = instance_span(text, name)
    statement = text[start:end]
    base, _, bit = pin.partition("[")
    connection = re.search(rf"\.{re.escape(base)}\s*\(\s*(\{{[^}}]*\}}|\\\S+\s|[^\s()]+)\s*\)", statement)
    if not connection:
        raise RunError(f"pin {base} of {name} is not connected in the netlist text")
    nets = [connection[1].strip()]
    if nets[0].startswith("{"):
        nets = [net.strip() for net in nets[0][1:-1].split(",")]
    if bit:
        offset = len(nets) - 1 - int(bit.rstrip("]"))
        if len(nets) == 1 or not 0 <= offset < len(nets):
            raise RunError(f"pin {pin} of {name} is not a bit of a concatenation of {len(nets)} nets")
    elif len(nets) != 1:
        raise RunError(f"pin {pin} of {name} is a bus of {len(nets)} nets, give its bit")
    else:
        offset = 0
    net = nets[offset]
    if re.fullmatch(r"\d*'[bh][01]+", net):
        raise RunError(f"pin {pin} of {name} is tied to {net} already")
    netlist = Netlist(statement + ";")
    output = base in OUTPUT_PINS or any(pin.startswith(prefix) for prefix in ("A_DOUT", "B_DOUT")) \
        or (netlist.cell(name).startswith(("sg13g2_IOPadOut", "sg13g2_IOPadTriOut")) and base == "pad")
    nets[offset] = "" if output else f"1'b{value}"
    joined = nets[0] if len(nets) == 1 else "{" + ", ".join(net or "stuck_open" for net in nets) + "}"
    if output and len(nets) > 1:
        joined = joined.replace("stuck_open", "stuck_open_bit")
    changed = statement[:connection.start()] + f".{base}({joined})" + statement[connection.end():]
    text = text[:start] + changed + text[end:]
    if output:
        tail = text.rfind("endmodule")
        declaration = "    wire stuck_open_bit;\n" if len(nets) > 1 else ""
        text = text[:tail] + declaration + f"    assign {net} = 1'b{value};\n" + text[tail:]
    return text, plain(net), output


# ------------------------------------------------------------------------------
# SDF of the SRAMs
# ------------------------------------------------------------------------------

# The SDF conditions a macro's check on both events, where the kit's model
# conditions the clock alone, and leaves the enable checks unconditioned,
# where the model conditions them on the enable itself. A check annotates
# only where the conditions agree, so both are brought to the model's form.
DATA_CONDITION = re.compile(r"\((HOLD|SETUP) \(COND (\w+) \((posedge|negedge) ([\w\[\]]+)\)\) "
                            r"\(COND \2 \(posedge (\w+)\)\)")
ENABLE_CHECK = re.compile(r"\((HOLD|SETUP) \((posedge|negedge) (\w*MEN)\) \(posedge (\w+)\) ")

# The SDF writer joins the rising and the falling check of a pin into one
# entry without an edge where both limits round alike. The model checks each
# edge, so such an entry is split into the two it stands for.
EDGELESS_CHECK = re.compile(r"^(\s*)\((HOLD|SETUP) \(COND (\w+) ([\w\[\]]+)\) "
                            r"(\(COND \3 \(posedge \w+\)\) \([^()]*\)\))$", re.M)

# The Liberty's byte-mask checks hold only at a write (their when statement),
# as in the model, but carry the condition of any access as sdf_cond. Left
# in that form none of them annotated and the model's 1 ns stood, so they
# take the write condition.
BYTE_MASK_CHECK = re.compile(r"\((HOLD|SETUP) \((posedge|negedge) ([AB]_(?:BIST_)?)BM(\[\d+\])\) "
                             r"\(COND \3RW_ACCESS ")

# With raise_negative the negative SRAM limits become zero. The simulator
# meets a negative limit by delaying the model's clock inside the macro (0.77
# to 0.95 ns at the slow corner) but not its BIST_EN, so on release 1.0, where
# BIST_EN toggles in shift, a change 0.71 ns after the clock pin already
# switched the port at that edge. Zero only widens the checked window. The
# kit's own limits are the default, since BIST_EN is held in test mode from
# release 1.1 on.
NEGATIVE_LIMIT = re.compile(r"^(\s*\((?:HOLD|SETUP) .*)\(([^()]*-[^()]*)\)\)$", re.M)
NEGATIVE_VALUE = re.compile(r"-[\d.]+")


# The planted faults name one pin of one SRAM as INSTANCE/PIN
def sram_pin(text):
    instance, _, pin = text.rpartition("/")
    if not instance or not re.fullmatch(r"\w+(\[\d+\])?", pin):
        raise RunError(f"{text}: expected INSTANCE/PIN of an SRAM")
    return instance, pin


def fit_sdf(source, target, raise_negative=False, raise_setup=None, liberty_mask=None):
    source = pathlib.Path(source)
    if not source.is_file():
        raise RunError(f"SDF {source} is missing")
    cells = source.read_text().split("\n (CELL\n")
    if len(cells) < 2:
        raise RunError(f"{source}: no cells found")

    # Planted faults
    setup_pin = mask_pin = None
    if raise_setup:
        where, _, limit = raise_setup.partition("=")
        if not re.fullmatch(r"\d+(\.\d+)?", limit):
            raise RunError(f"{raise_setup}: expected INSTANCE/PIN=NS")
        setup_pin = sram_pin(where)
    if liberty_mask:
        mask_pin = sram_pin(liberty_mask)
        if not re.fullmatch(r"[AB]_(BIST_)?BM\[\d+\]", mask_pin[1]):
            raise RunError(f"{liberty_mask}: not a byte-mask pin")

    changed = macros = masks = raised = joined = 0
    planted = collections.Counter()
    for index, cell in enumerate(cells):
        if '(CELLTYPE "RM_IHPSG13_' not in cell:
            continue
        macros += 1
        instance = re.sub(r"\\(.)", r"\1", re.search(r"\(INSTANCE (\S+)\)", cell)[1])
        cell, split = EDGELESS_CHECK.subn(r"\1(\2 (COND \3 (posedge \4)) \5\n"
                                          r"\1(\2 (COND \3 (negedge \4)) \5", cell)
        cell, data = DATA_CONDITION.subn(r"(\1 (\3 \4) (COND \2 (posedge \5))", cell)
        cell, enable = ENABLE_CHECK.subn(r"(\1 (\2 \3) (COND \3 (posedge \4)) ", cell)
        cell, mask = BYTE_MASK_CHECK.subn(r"(\1 (\2 \3BM\4) (COND \3W_ACCESS ", cell)
        if raise_negative:
            cell, negative = NEGATIVE_LIMIT.subn(
                lambda match: f"{match[1]}({NEGATIVE_VALUE.sub('0.0', match[2])}))", cell)
        else:
            negative = len(NEGATIVE_LIMIT.findall(cell))
        if setup_pin and setup_pin[0] == instance:
            check = re.compile(rf"^(\s*\(SETUP \((?:posedge|negedge) {re.escape(setup_pin[1])}\) .*)"
                               r"\([^()]*\)\)$", re.M)
            cell, planted["setup"] = check.subn(rf"\g<1>({limit}::{limit}))", cell)
        if mask_pin and mask_pin[0] == instance:
            check = re.compile(rf"(\(SETUP \((?:posedge|negedge) {re.escape(mask_pin[1])}\) "
                               r"\(COND \w*?)W_ACCESS ")
            cell, planted["mask"] = check.subn(r"\1RW_ACCESS ", cell)
        cells[index] = cell
        changed += data + enable
        masks += mask
        joined += split
        raised += negative
    if macros == 0 or changed == 0:
        raise RunError(f"{source}: no SRAM timing checks found to fit")
    if setup_pin and not planted["setup"]:
        raise RunError(f"{raise_setup}: no setup check of that pin in {source}")
    if mask_pin and not planted["mask"]:
        raise RunError(f"{liberty_mask}: no setup check of that pin in {source}")

    pathlib.Path(target).write_text("\n (CELL\n".join(cells))
    fate = "raised to zero" if raise_negative else "kept as the kit gives them"
    print(f"{changed} timing checks of {macros} SRAMs brought to the model's conditions "
          f"({masks} byte-mask checks on the write, {joined} edge-less entries split), "
          f"{raised} negative limits {fate}")
    if setup_pin:
        print(f"planted: setup limit of {'/'.join(setup_pin)} raised to {limit} ns "
              f"in {planted['setup']} checks")
    if mask_pin:
        print(f"planted: {planted['mask']} setup checks of {'/'.join(mask_pin)} "
              f"left on the Liberty's condition")


# ------------------------------------------------------------------------------
# Prepare
# ------------------------------------------------------------------------------

def fresh_folder(out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ["sim.log", "exit_status", "unload.txt", "loads.txt", "plan.json", "sources.f",
                 "models.f", "netlist.v", "timing_checks.txt", "judge.log", BIST_WATCH, ENABLE_WATCH,
                 COLLISION_WATCH]:
        (out / name).unlink(missing_ok=True)
    return out


# Phase k loads pattern k and unloads pattern k-1, and the last phase only
# unloads. Word j of a phase holds the eight scan inputs of shift j.
def write_loads(path, patterns, chains, cycles):
    lengths = [len(trace["positions"]) for trace in chains]
    with open(path, "w") as handle:
        handle.write(f"cycles {cycles}\n")
        for phase in range(len(patterns) + 1):
            if phase == len(patterns):
                handle.write(f"phase {phase} none\n")
                handle.write("00\n" * cycles)
                continue
            pattern = patterns[phase]
            handle.write(f"phase {phase} {pattern['domain']}\n")
            columns = []
            for chain, trace in enumerate(chains):
                length = lengths[chain]
                bits = pattern_bits(pattern, chain, length)
                parities = [parity for _, _, parity in trace["positions"]]
                column = [0] * (cycles - length)
                column += [bits[length - 1 - shift] ^ parities[length - 1 - shift]
                           for shift in range(length)]
                columns.append(column)
            for shift in range(cycles):
                word = sum(columns[chain][shift] << chain for chain in range(CHAINS))
                handle.write(f"{word:02x}\n")


# The pins of the two-port banks that the collision monitor reads, and the
# force of their port A outputs
def write_collision_watch(out, text):
    banks = [(name, shape) for name, shape in sorted(macro_instances(text).values())
             if shape.startswith("2P")]
    if len(banks) != 4:
        raise RunError(f"{len(banks)} two-port banks instead of 4")
    netlist = Netlist(text)
    lines = [f"localparam int COLLISION_BANKS = {len(banks)};",
             "wire [COLLISION_BANKS-1:0] collision_clocks;",
             "wire [COLLISION_BANKS-1:0] collision_reads;",
             "wire [COLLISION_BANKS-1:0] collision_writes;",
             "wire [COLLISION_BANKS-1:0][7:0] collision_read_addresses;",
             "wire [COLLISION_BANKS-1:0][7:0] collision_write_addresses;",
             "string collision_names [COLLISION_BANKS];"]
    holds = []
    for index, (name, shape) in enumerate(banks):
        if shape != "2P_256x32":
            raise RunError(f"{name} is {shape}, the monitor takes 8 address bits")
        # Both ports must clock at the same edge for an equal address to
        # collide: the same pad, parity and clock gates behind each pin. The
        # clock tree may feed the two pins from different leaf buffers.
        sources = []
        for pin in ("A_CLK", "B_CLK"):
            source, problem = netlist.source(netlist.pin(name, pin), clock=True)
            if source is None:
                raise RunError(f"{name}: {pin} has no clock pad behind it ({problem})")
            sources.append(source)
        if sources[0] != sources[1]:
            raise RunError(f"{name}: A_CLK and B_CLK do not clock at the same edge "
                           f"({sources[0]} against {sources[1]})")
        path = f"u_chip.\\{name} "
        lines += [f"assign collision_clocks[{index}] = {path}.A_CLK;",
                  f"assign collision_reads[{index}] = {path}.A_MEN;",
                  f"assign collision_writes[{index}] = {path}.B_MEN;",
                  f"assign collision_read_addresses[{index}] = {path}.A_ADDR;",
                  f"assign collision_write_addresses[{index}] = {path}.B_ADDR;",
                  f'initial collision_names[{index}] = "{re.sub(r"^u_core/|/u_macro$", "", name)}";']
        holds += [f"        {index}: if (hold) force {path}.A_DOUT = 'x;",
                  f"           else release {path}.A_DOUT;"]
    lines += ["task automatic collision_hold(input int bank, input logic hold);",
              "    case (bank)"] + holds + ["    endcase", "endtask"]
    (pathlib.Path(out) / COLLISION_WATCH).write_text("\n".join(lines) + "\n")
    print(f"two-port banks watched for collisions: {len(banks)}")


def prepare(args):
    text = read_netlist(args.netlist)
    rows = read_chains(args.chains)
    patterns = select_patterns(read_pattern_set(args.patterns), args.select, args.chunk)
    out = fresh_folder(args.out)

    netlist = Netlist(text)
    chains = trace_chains(netlist, rows)
    print_chains(chains)
    lengths = [len(trace["positions"]) for trace in chains]
    for pattern in patterns:
        if pattern.get("lengths", lengths) != lengths:
            raise RunError(f"pattern {pattern['index']} was made for chains of {pattern['lengths']} "
                           f"flops, the netlist has {lengths}")
    resolve_flops(patterns, chains)
    for pattern in patterns:
        if pattern["overrides"]:
            print(f"pattern {pattern['index']}: {len(pattern['overrides'])} flops set by name")
    cycles = max(len(trace["positions"]) for trace in chains)
    counts = collections.Counter(pattern["domain"] for pattern in patterns)
    print(f"{len(patterns)} patterns ({counts['core']} clk_core, {counts['adc']} clk_adc), "
          f"{cycles} shifts a load")

    netlist_file = pathlib.Path(args.netlist).resolve()
    fault = None
    if args.stuck:
        name, _, value = args.stuck.rpartition(":")
        if value not in ("0", "1"):
            raise RunError(f"stuck fault {args.stuck} is not FLOP:0 or FLOP:1")
        changed, net = tie_input(text, netlist, name, "D", value)
        netlist_file = out / "netlist.v"
        netlist_file.write_text(changed)
        fault = {"kind": "stuck", "flop": name, "value": int(value), "net": net}
        print(f"stuck-at-{value}: D of {name} (net {net}) tied to {value} in {netlist_file}")
    if args.fault:
        place, _, value = args.fault.rpartition(":")
        name, _, pin = place.rpartition("/")
        if value not in ("0", "1") or not name:
            raise RunError(f"fault {args.fault} is not INSTANCE/PIN:0 or INSTANCE/PIN:1")
        changed, net, output = plant_stuck(text, name, pin, value)
        netlist_file = out / "netlist.v"
        netlist_file.write_text(changed)
        fault = {"kind": "pin", "instance": name, "pin": pin, "value": int(value), "net": net}
        side = "output, its net" if output else "input"
        print(f"stuck-at-{value}: {side} {name}/{pin} (net {net}) tied to {value} in {netlist_file}")
    if args.swap_domain:
        fault = {"kind": "swap"}
        print("SCAN_CFG selects the other domain than the expected responses")

    # Timed runs take the SRAMs' timed view
    models = pathlib.Path(args.models)
    if not models.is_file():
        raise RunError(f"model list {models} is missing")
    model_lines = models.read_text().splitlines()
    if args.timed:
        model_lines = [line for line in model_lines if "+define+FUNCTIONAL" not in line]
    (out / "models.f").write_text("\n".join(model_lines) + "\n")

    write_bist_watch(out, text)
    write_enable_watch(out, text)
    write_collision_watch(out, text)
    write_loads(out / "loads.txt", patterns, chains, cycles)
    plan = {"netlist": str(pathlib.Path(args.netlist).resolve()), "cycles": cycles,
            "patterns": patterns, "chains": chains, "fault": fault,
            "mark_collisions": args.mark_collisions}
    (out / "plan.json").write_text(json.dumps(plan))
    plusargs = [f"+incdir+{out.resolve()}", f"+incdir+{BENCH_DIR}",
                f"+loads={(out / 'loads.txt').resolve()}",
                f"+unload={(out / 'unload.txt').resolve()}"]
    if args.swap_domain:
        plusargs.append("+swap_domain")
    if args.mark_collisions:
        plusargs.append("+mark_collisions")
    sources = [f"-f {(out / 'models.f').resolve()}", str(netlist_file.resolve())] + plusargs
    (out / "sources.f").write_text("\n".join(sources) + "\n")


# ------------------------------------------------------------------------------
# Run results
# ------------------------------------------------------------------------------

def read_plan(out):
    path = pathlib.Path(out) / "plan.json"
    if not path.is_file():
        raise RunError(f"{out}: no plan.json, the run was not prepared")
    return json.loads(path.read_text())


def bench_finished(out):
    out = pathlib.Path(out)
    status_file = out / "exit_status"
    log_file = out / "sim.log"
    if not status_file.is_file() or not log_file.is_file():
        raise RunError(f"{out}: the simulation did not run")
    status_text = status_file.read_text().strip()
    if not status_text.isdigit():
        raise RunError(f"{out}: exit status '{status_text}' not understood")
    status = int(status_text)
    if status == TIMEOUT_STATUS:
        raise RunError(f"{out}: the simulation timed out")
    log = log_file.read_text(errors="replace")
    done = re.findall(rf"^{BENCH} DONE (\d+) patterns", log, re.M)
    if status != 0 or not done or re.search(rf"^{BENCH} FAIL", log, re.M):
        lines = [line for line in log.splitlines() if re.search(r"ERROR|FAIL|[Ee]rror|fatal", line)]
        tail = "\n".join((lines or log.splitlines())[-8:])
        moves = [line for line in log.splitlines() if line.startswith("BIST_EN moved:")] \
            or [line for line in log.splitlines() if line.startswith("BIST_EN unknown:")] \
            or [line for line in log.splitlines() if line.startswith("MEN high in shift:")] \
            or [line for line in log.splitlines() if line.startswith("MEN unknown in shift:")]
        summary = [line for line in log.splitlines() if line.startswith(("BIST_EN check:", "MEN check:"))]
        if moves:
            tail = "\n".join(moves[:SHOWN] + summary) + "\n" + tail
        raise RunError(f"{out}: {BENCH} failed or did not finish (exit status {status}):\n{tail}")
    watched, moves = bist_summary(out, log)
    if moves:
        raise RunError(f"{out}: BIST_EN moved {moves} times on {watched} pins in test mode")
    watched, violations = enable_summary(out, log)
    if violations or watched == 0:
        raise RunError(f"{out}: MEN not 0 at {violations} shift edges of {watched} pins")
    if not COLLISION_SUMMARY.search(log):
        raise RunError(f"{out}: no collision summary in the log")

    # The expected responses hold only for SRAMs that MBIST has written
    if not MBIST_PASSED.search(log):
        raise RunError(f"{out}: no passing MBIST_STATUS before the patterns, so the SRAM words "
                       f"were never written")
    return int(done[-1]), log


# Same-word reads and writes of the two-port banks at capture edges, in
# total and by run position (phase) and bank
def read_collisions(out, log):
    found = COLLISION_SUMMARY.findall(log)
    if not found:
        raise RunError(f"{out}: no collision summary in the log")
    capture, shift, marking = found[-1]
    start = log.rfind("\npattern  bank            collisions\n")
    if start < 0:
        raise RunError(f"{out}: no collision table in the log")
    table = log[start + 1:]
    rows = re.findall(r"^ *(\d+)  (\S+) +(\d+)$", table.split("\n\n")[0], re.M)
    if sum(int(count) for _, _, count in rows) != int(capture):
        raise RunError(f"{out}: the collision table does not add up to {capture}")
    return int(capture), int(shift), marking == "on", [(int(phase), bank, int(count))
                                                        for phase, bank, count in rows]


def print_collisions(plan, collisions):
    capture, shift, marking, rows = collisions
    for phase, bank, count in rows:
        print(f"collision: pattern {plan['patterns'][phase]['index']} {bank}, {count} at its capture edge")
    print(f"{capture} same-word reads and writes at capture edges, {shift} at shift edges, "
          f"marking {'on' if marking else 'off'}")


# Unload file, stat[7] first on each line
def read_unload(out, plan):
    path = pathlib.Path(out) / "unload.txt"
    if not path.is_file():
        raise RunError(f"{out}: no unload.txt")
    phases = []
    cycles = plan["cycles"]
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("phase "):
            if line != f"phase {len(phases)}":
                raise RunError(f"{path}:{number}: '{line}' out of order")
            phases.append([])
            continue
        if not phases or not re.fullmatch(r"[01xz]{8}", line):
            raise RunError(f"{path}:{number}: line '{line}' not understood")
        phases[-1].append(line[::-1])
    if len(phases) != len(plan["patterns"]) + 1:
        raise RunError(f"{path}: {len(phases)} shift phases instead of {len(plan['patterns']) + 1}")
    for phase, strobes in enumerate(phases):
        if len(strobes) != cycles:
            raise RunError(f"{path}: phase {phase} has {len(strobes)} strobes instead of {cycles}")
    return phases


def describe(plan, chain, shift):
    positions = plan["chains"][chain]["positions"]
    length = len(positions)
    if shift >= length:
        return f"chain {chain} bit {shift} (fill after the tail)"
    flop, domain, _ = positions[length - 1 - shift]
    return f"chain {chain} bit {shift} ({flop}, {DOMAINS[domain]})"


# ------------------------------------------------------------------------------
# Reference
# ------------------------------------------------------------------------------

# The reference must show the chains intact, the held domain unchanged and
# the selected one capturing before its unload serves as expected responses.
def judge_reference(out, mask_limit, collisions_expected=None, masked_at=None):
    plan = read_plan(out)
    count, log = bench_finished(out)
    collisions = read_collisions(out, log)
    if not plan.get("mark_collisions") or not collisions[2]:
        raise RunError(f"{out}: the reference ran without collision marking (prepare --mark-collisions)")
    phases = read_unload(out, plan)
    if count != len(plan["patterns"]):
        raise RunError(f"{out}: bench ran {count} patterns of {len(plan['patterns'])}")
    chains = plan["chains"]
    errors = []
    total_masked = 0
    print("pattern  domain  load               captured  held kept  masked")
    for phase, pattern in enumerate(plan["patterns"]):
        strobes = phases[phase + 1]
        captured = held = masked = 0
        for chain, trace in enumerate(chains):
            positions = trace["positions"]
            length = len(positions)
            bits = pattern_bits(pattern, chain, length)
            tail_parity = positions[-1][2]
            for shift in range(plan["cycles"]):
                seen = strobes[shift][chain]
                if shift >= length:
                    expected = str(tail_parity)
                    if seen != expected:
                        errors.append(f"pattern {pattern['index']} {describe(plan, chain, shift)}: "
                                      f"fill bit {seen} instead of {expected}, chain length wrong")
                    continue
                position = length - 1 - shift
                _, domain, parity = positions[position]
                loaded = str(bits[position] ^ parity ^ tail_parity)
                if seen in "xz":
                    masked += 1
                if domain != pattern["domain"]:
                    if seen != loaded:
                        errors.append(f"pattern {pattern['index']} ({pattern['domain']} capture) "
                                      f"{describe(plan, chain, shift)}: held flop unloaded {seen}, "
                                      f"loaded {loaded}")
                    else:
                        held += 1
                elif seen in "01" and seen != loaded:
                    captured += 1
        if captured == 0:
            errors.append(f"pattern {pattern['index']}: no flop of {DOMAINS[pattern['domain']]} "
                          f"changed, so nothing was captured")
        total_masked += masked
        print(f"{pattern['index']:7d}  {pattern['domain']:6s}  {pattern['load']:17s}  "
              f"{captured:8d}  {held:9d}  {masked:6d}")
    print(f"{len(plan['patterns'])} patterns, {total_masked} bits masked as unknown in the reference")
    report_masked(plan, phases)
    print_collisions(plan, collisions)
    if collisions_expected is not None and collisions[0] != collisions_expected:
        errors.append(f"{collisions[0]} collisions at capture edges instead of {collisions_expected}")
    if masked_at:
        errors += masked_where(plan, phases, masked_at)
    if errors:
        raise RunError(f"{out}: reference not usable, {len(errors)} faults:\n"
                       + "\n".join(errors[:SHOWN]))
    if total_masked > mask_limit:
        raise RunError(f"{out}: {total_masked} masked bits, more than the limit of {mask_limit}")
    print(f"PASS reference ({pathlib.Path(out).name})")


# The masked bits must be exactly the flops named PREFIX... in pattern INDEX
def masked_where(plan, phases, masked_at):
    index, _, prefix = masked_at.partition(":")
    if not index.isdigit() or not prefix:
        raise RunError(f"expected masked bits '{masked_at}' are not INDEX:PREFIX")
    expected = set()
    masked = set()
    for phase, pattern in enumerate(plan["patterns"]):
        for chain, trace in enumerate(plan["chains"]):
            length = len(trace["positions"])
            for shift in range(length):
                flop = trace["positions"][length - 1 - shift][0]
                if pattern["index"] == int(index) and flop.startswith(prefix):
                    expected.add((pattern["index"], flop))
                if phases[phase + 1][shift][chain] in "xz":
                    masked.add((pattern["index"], flop))
    if not expected:
        return [f"no flop of pattern {index} starts with {prefix}"]
    if masked == expected:
        print(f"masked bits as expected: the {len(expected)} flops {prefix}... in pattern {index}")
        return []
    return [f"{len(masked & expected)} of the {len(expected)} flops {prefix}... masked in pattern {index}, "
            f"{len(masked - expected)} other bits masked"] \
        + [f"pattern {pattern} {flop}: masked, not expected" for pattern, flop in sorted(masked - expected)] \
        + [f"pattern {pattern} {flop}: expected masked, unloaded known"
           for pattern, flop in sorted(expected - masked)]


def report_masked(plan, phases):
    flops = collections.Counter()
    for phase in range(len(plan["patterns"])):
        for chain, trace in enumerate(plan["chains"]):
            length = len(trace["positions"])
            for shift in range(length):
                if phases[phase + 1][shift][chain] in "xz":
                    flops[trace["positions"][length - 1 - shift][0]] += 1
    if not flops:
        return
    units = collections.Counter()
    for flop, count in flops.items():
        units[re.sub(r"(\[\d+\])?\$.*$", "", flop).rsplit("/", 1)[0]] += count
    print(f"masked bits by unit ({len(flops)} flops):")
    for unit, count in units.most_common(SHOWN):
        print(f"  {count:6d}  {unit}")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def same_plan(plan, reference):
    if plan["cycles"] != reference["cycles"] or plan["patterns"] != reference["patterns"]:
        raise RunError("the run and the reference have different patterns or shift counts")
    for chain, (mine, theirs) in enumerate(zip(plan["chains"], reference["chains"])):
        ours = [(flop, domain) for flop, domain, _ in mine["positions"]]
        refs = [(flop, domain) for flop, domain, _ in theirs["positions"]]
        if ours != refs:
            first = next((index for index, (a, b) in enumerate(zip(ours, refs)) if a != b),
                         min(len(ours), len(refs)))
            raise RunError(f"chain {chain} differs from the reference from position {first}")


def compare(out, reference_out):
    plan = read_plan(out)
    reference = read_plan(reference_out)
    same_plan(plan, reference)
    _, reference_log = bench_finished(reference_out)
    _, log = bench_finished(out)
    collisions = (read_collisions(out, log)[0], read_collisions(reference_out, reference_log)[0])
    expected = read_unload(reference_out, reference)
    unloaded = read_unload(out, plan)
    misses = []
    masked_total = 0
    compared = 0
    print("pattern  domain  masked  miscompares")
    for phase, pattern in enumerate(plan["patterns"]):
        masked = wrong = 0
        for shift in range(plan["cycles"]):
            want_word = expected[phase + 1][shift]
            got_word = unloaded[phase + 1][shift]
            for chain in range(CHAINS):
                want = want_word[chain]
                if want in "xz":
                    masked += 1
                    continue
                compared += 1
                if got_word[chain] != want:
                    wrong += 1
                    misses.append((pattern, chain, shift, want, got_word[chain]))
        masked_total += masked
        print(f"{pattern['index']:7d}  {pattern['domain']:6s}  {masked:6d}  {wrong:11d}")
    print(f"{len(plan['patterns'])} patterns, {compared} bits compared, {masked_total} masked")
    return plan, misses, collisions


def miss_lines(plan, misses):
    lines = []
    for pattern, chain, shift, want, got in misses[:SHOWN]:
        lines.append(f"pattern {pattern['index']} ({pattern['domain']} capture) "
                     f"{describe(plan, chain, shift)}: expected {want}, unloaded {got}")
    places = collections.Counter((chain, shift) for _, chain, shift, _, _ in misses)
    lines.append("miscompares by place:")
    for (chain, shift), count in places.most_common(SHOWN):
        lines.append(f"  {count:5d}  {describe(plan, chain, shift)}")
    return lines


def judge(out, reference_out, expect_fault):
    plan, misses, (collisions, reference_collisions) = compare(out, reference_out)
    patterns_hit = {pattern["index"] for pattern, _, _, _, _ in misses}
    summary = f"{len(misses)} miscompares in {len(patterns_hit)} of {len(plan['patterns'])} patterns"
    name = pathlib.Path(out).name

    print(f"collisions at capture edges: {collisions} here, {reference_collisions} in the reference")
    if not expect_fault:
        if misses:
            raise RunError(f"{out}: {summary}:\n" + "\n".join(miss_lines(plan, misses)))
        # A read output that the reference did not mark may differ in silicon
        if collisions != reference_collisions:
            raise RunError(f"{out}: {collisions} collisions at capture edges, the reference "
                           f"marked {reference_collisions}")
        print(f"PASS patterns ({name})")
        return

    # Planted fault
    fault = plan.get("fault")
    if not fault:
        raise RunError(f"{out}: no fault was planted in this run")
    if not misses:
        raise RunError(f"{out}: the planted fault was missed, every bit matches the reference")
    print("\n".join(miss_lines(plan, misses)))
    if fault["kind"] == "stuck":
        places = {(chain, shift) for _, chain, shift, _, _ in misses}
        where = {(chain, len(trace["positions"]) - 1 - index)
                 for chain, trace in enumerate(plan["chains"])
                 for index, (flop, _, _) in enumerate(trace["positions"]) if flop == fault["flop"]}
        if places != where:
            raise RunError(f"{out}: {summary}, not all at {fault['flop']}")
        chain, shift = where.pop()
        print(f"caught as intended ({name}): stuck-at-{fault['value']} on D of {fault['flop']} "
              f"gives {summary}, all at {describe(plan, chain, shift)}")
        return
    domains = collections.Counter(pattern["domain"] for pattern, _, _, _, _ in misses)
    if set(domains) != set(DOMAINS):
        raise RunError(f"{out}: {summary}, but only in {', '.join(sorted(domains))} patterns")
    print(f"caught as intended ({name}): SCAN_CFG on the other domain gives {summary} "
          f"({domains['core']} in clk_core patterns, {domains['adc']} in clk_adc patterns)")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare")
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--chains", required=True)
    setup.add_argument("--patterns", required=True)
    setup.add_argument("--models", required=True, help="file list of the kit's models")
    setup.add_argument("--out", required=True)
    setup.add_argument("--select", help="patterns to run, as 0-3,17-20")
    setup.add_argument("--timed", action="store_true", help="models for a run with delays")
    setup.add_argument("--stuck", help="FLOP:VALUE, its D input tied in a copy of the netlist")
    setup.add_argument("--fault", help="INSTANCE/PIN:VALUE, a stuck-at fault in a copy of the netlist")
    setup.add_argument("--chunk", type=int, help="run only this chunk of the set")
    setup.add_argument("--swap-domain", action="store_true")
    setup.add_argument("--mark-collisions", action="store_true",
                       help="A_DOUT of a bank unknown after a same-word read and write")

    fit = commands.add_parser("fit-sdf")
    fit.add_argument("source")
    fit.add_argument("target")
    fit.add_argument("--raise-negative", action="store_true",
                     help="negative SRAM setup and hold limits raised to zero")
    fit.add_argument("--raise-setup", metavar="INSTANCE/PIN=NS",
                     help="planted fault: setup limit of one SRAM pin raised")
    fit.add_argument("--liberty-mask", metavar="INSTANCE/PIN",
                     help="planted fault: setup checks of one byte-mask pin keep the Liberty's condition")

    reference = commands.add_parser("reference")
    reference.add_argument("--out", required=True)
    reference.add_argument("--mask-limit", type=int, required=True)
    reference.add_argument("--collisions", type=int, help="collisions expected at capture edges")
    reference.add_argument("--masked-at", help="INDEX:PREFIX, the only flops masked")

    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--reference", required=True)
    verdict.add_argument("--expect-fault", action="store_true",
                         help="the run holds a planted fault, which must be caught")

    args = parser.parse_args()
    try:
        if args.command == "prepare":
            prepare(args)
        elif args.command == "fit-sdf":
            fit_sdf(args.source, args.target, args.raise_negative, args.raise_setup, args.liberty_mask)
        elif args.command == "reference":
            judge_reference(args.out, args.mask_limit, args.collisions, args.masked_at)
        else:
            judge(args.out, args.reference, args.expect_fault)
    except RunError as error:
        print(f"FAIL {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
