#!/usr/bin/env python3
"""Scan shift of a stitched netlist against the flow's chain lengths, and capture cycles at the top."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
from random import Random

ROOT = pathlib.Path(__file__).resolve().parents[1]
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"
CELL_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PLATFORM_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef"

# Pattern bits compared after a chain has filled; a false match is 2^-256 likely
WINDOW = 256

# Pulse bits of the test clocks in a program step
CLOCKS = {"clk_dsp": 1, "clk_pkt": 2, "hclk": 4}

REGIONAL_GATES = ["u_cg_dish0", "u_cg_dish1", "u_cg_dish2", "u_cg_dish3", "u_cg_lms", "u_cg_pack"]

# One capture on clk_dsp with each regional gate closed, and one on each other clock
TOP_CAPTURES = [{"pulsed": ["clk_dsp"], "domain": "clk_dsp", "closed": gate} for gate in REGIONAL_GATES] + [
    {"pulsed": ["clk_pkt"], "domain": "clk_pkt", "closed": "u_cg_pack"},
    {"pulsed": ["hclk"], "domain": "hclk", "closed": "u_cg_lms"},
]

# Copies that each break one claim: a second domain pulsed, the closed gate's enable loaded open,
# and no pulse at all
FAILING_COPIES = [
    {"name": "two_domains", "pulsed": ["clk_dsp", "clk_pkt"], "domain": "clk_dsp", "closed": "u_cg_dish0",
     "breaks": "a"},
    {"name": "gate_open", "pulsed": ["clk_dsp"], "domain": "clk_dsp", "closed": "u_cg_dish0",
     "enable_open": True, "breaks": "b"},
    {"name": "no_pulse", "pulsed": [], "domain": "clk_dsp", "closed": "u_cg_dish0", "breaks": "c"},
]

LEVELS = {
    "dbf_dish": {
        "partition": None,
        "chains": 4,
        "clocks": ["clk_dsp", "clk_pkt"],
        "captures": [],
        "bench": "dbf_dish_scan_tb",
        "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
    },
    "lychee_dbf": {
        "partition": "dbf_dish",
        "chains": 8,
        "clocks": list(CLOCKS),
        "captures": TOP_CAPTURES,
        "bench": "lychee_dbf_scan_tb",
        "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                   "RM_IHPSG13_1P_256x64_c2_bm_bist"],
    },
}

# The square derivative's levels are the same logic under their own cell names, simulated
# with the benches of the derivative's copy of the sources, where they carry those names
# (Architecture, Square derivative)
RENAMED = {"dbf_dish": "dbf_dish_sq", "lychee_dbf": "lychee_dbf_sq"}
for released, renamed in RENAMED.items():
    LEVELS[renamed] = dict(LEVELS[released], partition=RENAMED.get(LEVELS[released]["partition"]))
PARTITION_CELLS = {"dbf_dish", "dbf_dish_sq"}
SQUARE_SOURCE = pathlib.Path(os.environ.get("SQUARE_SOURCE", ROOT / "build/square/source"))

# Latest stage first; a stage whose Verilog is missing is read from its DEF
STAGES = [
    ("routed", "results/6_final.v", "results/6_final.def"),
    ("placed", "placed/{name}.v", "placed/{name}.def"),
]

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate4sd\d|inv)_\d+$")
CLOCK_GATE = "sg13g2_slgcp_1"
OUTPUT_PINS = ("X", "Y", "Q", "GCLK", "L_HI", "L_LO")
TIES = {"L_HI": 1, "L_LO": 0}


class CheckError(Exception):
    pass


def latest_netlist(build, name, out):
    for stage, verilog, layout in STAGES:
        verilog = build / name / verilog.format(name=name)
        layout = build / name / layout.format(name=name)
        if verilog.is_file():
            return stage, verilog
        if layout.is_file():
            print(f"{name}: {stage} netlist written from {layout}")
            return stage, def_to_verilog(layout, name, build, out)
    raise CheckError(f"no netlist of {name}: none of the stages {[s[0] for s in STAGES]} is built")


def def_to_verilog(layout, name, build, out):
    lefs = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef"]
    lefs += [SRAM / "lef" / f"{macro}.lef" for macro in LEVELS[name]["macros"]]
    partition = LEVELS[name]["partition"]
    if partition:
        lefs.append(build / partition / "views" / f"{partition}.lef")
    for lef in lefs:
        if not lef.is_file():
            raise CheckError(f"{lef} is missing, so {layout} can't be read")
    netlist = out / f"{name}.v"
    script = out / f"{name}_from_def.tcl"
    script.write_text(
        "".join(f"read_lef {lef}\n" for lef in lefs)
        + f"read_def {layout}\nwrite_verilog {netlist}\n"
    )
    run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / f"{name}_from_def.log", 300)
    if not netlist.is_file():
        raise CheckError(f"OpenROAD wrote no netlist from {layout}")
    return netlist


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = "".join(open(log).readlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode}, see {log}\n{tail}")


# Chain lengths as the stitch step logged them
def flow_chains(build, name):
    top = LEVELS[name]["partition"] is not None
    if not top:
        pattern = re.compile(r"FLW-0303\] chain (\d+): (\d+) flops on (\S+),")
    else:
        pattern = re.compile(r"FLW-0803\] chain (\d+) on (\S+): (\d+) partition chains, (\d+) top flops,")
    logs = sorted((build / name / "logs").glob("*.log"), key=lambda path: path.stat().st_mtime)
    found = {}
    for log in logs:
        chains = {}
        for line in log.read_text(errors="replace").splitlines():
            match = pattern.search(line)
            if not match:
                continue
            if not top:
                chains[int(match[1])] = {"clock": match[3], "flops": int(match[2]), "partitions": 0}
            else:
                chains[int(match[1])] = {"clock": match[2], "flops": int(match[4]), "partitions": int(match[3])}
        if chains:
            found = {"log": log, "chains": chains}
    if not found:
        raise CheckError(f"no chain lengths of {name} in {build / name / 'logs'}")
    if sorted(found["chains"]) != list(range(LEVELS[name]["chains"])):
        raise CheckError(f"{found['log']} lists chains {sorted(found['chains'])}")
    return found


# Netlist reading, enough for a flat gate-level module as the layout tools write it
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\].,;=:]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Netlist:
    def __init__(self, path, module):
        self.widths = {}
        self.instances = {}
        self.alias = {}
        self.drivers = None
        words = tokens(path.read_text())
        start = None
        for index in range(len(words) - 1):
            if words[index] == "module" and words[index + 1] == module:
                start = index
                break
        if start is None:
            raise CheckError(f"{path} has no module {module}")
        self.words = words
        self.position = words.index(";", start) + 1
        self.read_body()
        self.sinks = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    key = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                    self.sinks.setdefault(self.root(net), []).append((instance, key))

    def take(self):
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position]

    def read_body(self):
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                width = 1
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take()
                    low = int(self.take())
                    self.take()
                    width = (high, low)
                while True:
                    name = self.take().lstrip("\\")
                    self.widths[name] = width
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.take()
                right = self.expression()
                self.take()
                for a, b in zip(left, right):
                    self.join(a, b)
            else:
                instance = self.take().lstrip("\\")
                self.take()
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take()
                    pin = self.take()
                    self.take()
                    pins[pin] = self.expression() if self.peek() != ")" else []
                    self.take()
                self.take()
                self.take()
                self.instances[instance] = (word, pins)

    # A list of bit names, most significant first
    def expression(self):
        word = self.take()
        if word == "{":
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        if "'" in word:
            return [f"const:{word}"]
        name = word.lstrip("\\")
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            low = high
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take()
            return [f"{name}[{bit}]" for bit in bit_range(high, low)]
        width = self.widths.get(name, 1)
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in bit_range(*width)]

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, a, b):
        a = self.root(a)
        b = self.root(b)
        if a != b:
            self.alias[a] = b

    def output_net(self, instance, pin):
        cell, pins = self.instances[instance]
        if pin in pins:
            return self.root(pins[pin][0])
        base, _, bit = pin.partition("[")
        nets = pins.get(base, [])
        if bit and nets:
            return self.root(nets[len(nets) - 1 - int(bit.rstrip("]"))])
        return None

    def port_of(self, net):
        for port in (f"scan_out[{index}]" for index in range(16)):
            if self.root(port) == net:
                return port
        return None

    def flops(self):
        return sum(1 for cell, _ in self.instances.values() if cell.startswith("sg13g2_sdf"))

    # Walk one chain from its scan input. Each element carries the inversions between the scan
    # input and its own scan input; the last parity is that of the whole chain.
    def trace(self, index):
        net = self.root(f"scan_in[{index}]")
        parity = 0
        elements = []
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"chain {index} loops back on itself")
            seen.add(net)
            steps = self.scan_loads(net)
            if len(steps) != 1:
                flops = sum(1 for element in elements if element[0] == "flop")
                where = f"after {flops} flops and {len(elements) - flops} partition chains"
                raise CheckError(f"chain {index} has {len(steps)} scan loads {where}")
            kind, instance, pin, inverted = steps[0]
            parity ^= inverted
            if kind == "port":
                if instance != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} leaves on {instance}")
                return elements, parity
            if kind == "flop":
                elements.append(("flop", instance, None, parity))
            else:
                elements.append(("partition", instance, int(pin[pin.index("[") + 1:-1]), parity))
            net = self.output_net(instance, pin)
            if net is None:
                raise CheckError(f"chain {index}: {instance} has no {pin} net")

    # Scan inputs and scan outputs that a net reaches, through buffers that also feed logic
    def scan_loads(self, net):
        steps = []
        nets = [(net, 0)]
        seen = {net}
        while nets:
            net, parity = nets.pop()
            port = self.port_of(net)
            if port is not None:
                steps.append(("port", port, None, parity))
            for instance, pin in self.sinks.get(net, []):
                cell = self.instances[instance][0]
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    steps.append(("flop", instance, "Q", parity))
                elif cell in PARTITION_CELLS and pin.startswith("scan_in["):
                    steps.append(("partition", instance, pin.replace("scan_in", "scan_out"), parity))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    inverting = "_inv_" in cell
                    following = self.output_net(instance, "Y" if inverting else "X")
                    if following is not None and following not in seen:
                        seen.add(following)
                        nets.append((following, parity ^ inverting))
        return steps

    # Flop clock pins, partition clock ports and macro clock pins that a clock port reaches,
    # with the clock gates on the way
    def clock_loads(self, port):
        loads = {}
        nets = [(self.root(port), (), 0)]
        seen = set()
        while nets:
            net, gates, parity = nets.pop()
            if net in seen:
                raise CheckError(f"clock net {net} of {port} is reached twice")
            seen.add(net)
            for instance, pin in self.sinks.get(net, []):
                cell = self.instances[instance][0]
                if cell.startswith("sg13g2_") and pin in OUTPUT_PINS:
                    continue
                if PASS_THROUGH.match(cell) and pin == "A":
                    inverting = "_inv_" in cell
                    following = self.output_net(instance, "Y" if inverting else "X")
                    if following is not None:
                        nets.append((following, gates, parity ^ inverting))
                elif cell == CLOCK_GATE and pin == "CLK":
                    following = self.output_net(instance, "GCLK")
                    if following is not None:
                        nets.append((following, gates + (instance,), parity))
                elif (cell.startswith("sg13g2_sdf") and pin == "CLK") or (cell in PARTITION_CELLS and pin in CLOCKS) \
                        or (cell.startswith("RM_") and pin.endswith("CLK")):
                    if parity:
                        raise CheckError(f"{instance} {pin} is on the inverted {port}")
                    loads[(instance, pin)] = gates
                else:
                    raise CheckError(f"{port} reaches {cell} {instance} pin {pin}")
        return loads

    def driver(self, net):
        if self.drivers is None:
            self.drivers = {}
            for instance, (cell, pins) in self.instances.items():
                for pin in OUTPUT_PINS:
                    if pin in pins and len(pins[pin]) == 1:
                        self.drivers[self.root(pins[pin][0])] = (instance, pin)
        return self.drivers.get(self.root(net))

    # The flop behind a clock gate's enable, and whether the path to GATE inverts
    def enable_flop(self, gate):
        net = self.output_net(gate, "GATE")
        parity = 0
        while True:
            found = self.driver(net) if net is not None else None
            if found is None:
                raise CheckError(f"the enable of {gate} has no driver")
            instance, pin = found
            cell = self.instances[instance][0]
            if cell.startswith("sg13g2_sdf") and pin == "Q":
                return instance, parity
            if not PASS_THROUGH.match(cell):
                raise CheckError(f"the enable of {gate} comes from {cell} {instance}, not straight from a flop")
            parity ^= "_inv_" in cell
            net = self.output_net(instance, "A")

    # The value of a flop's D pin where it is a tie cell or a constant
    def tied(self, flop):
        net = self.output_net(flop, "D")
        if net is None:
            return None
        if net.startswith("const:"):
            return int(net[-1]) if net[-1] in "01" else None
        found = self.driver(net)
        if found is None:
            return None
        return TIES.get(found[1])


def bit_range(high, low):
    step = -1 if high >= low else 1
    return range(high, low + step, step)


# Verilog models of the kit's cells, from their Liberty functions
def cell_models(out):
    models = out / "cells.v"
    script = out / "cells.ys"
    script.write_text(f"read_liberty -ignore_miss_func {CELL_LIBERTY}\nwrite_verilog -noattr {models}\n")
    run(["yosys", "-q", "-s", str(script)], out / "cells.log", 120)
    defined = set(re.findall(r"^module (\S+?)\(", models.read_text(), flags=re.M))
    return models, defined


# Scan outputs after every step of the program, as the simulation printed them
def read_steps(log, chains, steps):
    outputs = []
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("STEP "):
            fields = line.split()
            if len(fields) != 3 or int(fields[1]) != len(outputs) or len(fields[2]) != chains \
                    or not set(fields[2]) <= {"0", "1"}:
                raise CheckError(f"unparsed line in {log}: {line}")
            outputs.append([int(fields[2][chains - 1 - chain]) for chain in range(chains)])
        elif line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("%Error") or "SCAN FAIL" in line:
            raise CheckError(f"{log}: {line}")
    if not done or len(outputs) != steps:
        raise CheckError(f"{log} holds {len(outputs)} of {steps} steps")
    return outputs


# Chain length and inversion from the shift pattern: the bit shifted in at edge j leaves after
# edge j + length - 1
def measure(shifted_in, shifted_out, chains, cycles):
    results = []
    for chain in range(chains):
        pattern_out = "".join(str(bits[chain]) for bits in shifted_out[:cycles])
        result = (None, None)
        for inverted in (0, 1):
            pattern_in = "".join(str(bits[chain] ^ inverted) for bits in shifted_in[:cycles])
            start = 0
            while result[0] is None:
                lag = pattern_out.find(pattern_in[:WINDOW], start)
                if lag < 0:
                    break
                if pattern_out[lag:] == pattern_in[:cycles - lag]:
                    result = (lag + 1, inverted)
                start = lag + 1
            if result[0] is not None:
                break
        results.append(result)
    return results


class Program:
    def __init__(self, chains, clocks):
        self.chains = chains
        self.shift_pulse = sum(CLOCKS[clock] for clock in clocks)
        self.words = []
        self.inputs = []

    def step(self, pulse, scan_enable, bits):
        word = pulse << 17 | scan_enable << 16
        for chain, bit in enumerate(bits):
            word |= bit << chain
        self.words.append(word)
        self.inputs.append(list(bits))

    def shift(self, rows):
        for bits in rows:
            self.step(self.shift_pulse, 1, bits)

    # Scan enable low for a test period, one pulse, a test period stopped, scan enable high for one more
    def capture(self, pulse):
        start = len(self.words)
        zeros = [0] * self.chains
        self.step(0, 0, zeros)
        self.step(pulse, 0, zeros)
        self.step(0, 0, zeros)
        self.step(0, 1, zeros)
        return start

    def write(self, path):
        path.write_text("".join(f"{word:05x}\n" for word in self.words))


# Every flop of the level: its chain and position, the inversions up to it, its clock and gates
def scan_map(design, partition, chains):
    positions = {}
    lengths = []
    parities = []
    partition_chains = {}
    for index in range(chains):
        elements, chain_parity = design.trace(index)
        flops = []
        # Inversions inside the partition chains passed so far
        carried = 0
        for kind, instance, segment, parity in elements:
            if kind == "flop":
                flops.append((instance, parity ^ carried))
                continue
            if segment not in partition_chains:
                partition_chains[segment] = partition.trace(segment)
            inner, inner_parity = partition_chains[segment]
            for inner_kind, flop, _, flop_parity in inner:
                if inner_kind != "flop":
                    raise CheckError(f"partition chain {segment} holds a {inner_kind}")
                flops.append((f"{instance}/{flop}", parity ^ carried ^ flop_parity))
            carried ^= inner_parity
        for position, (flop, parity) in enumerate(flops):
            if flop in positions:
                raise CheckError(f"{flop} is on chains {positions[flop][0]} and {index}")
            positions[flop] = (index, position, parity)
        lengths.append(len(flops))
        parities.append(chain_parity ^ carried)

    clocks = {}
    inner_clocks = {}
    if partition is not None:
        for port in ("clk_dsp", "clk_pkt"):
            for (instance, pin), gates in partition.clock_loads(port).items():
                inner_clocks[instance] = (port, gates)
    for port in CLOCKS:
        for (instance, pin), gates in design.clock_loads(port).items():
            cell = design.instances[instance][0]
            if cell.startswith("sg13g2_sdf"):
                clocks[instance] = (port, gates)
            elif cell in PARTITION_CELLS:
                for flop, (inner_port, inner_gates) in inner_clocks.items():
                    if inner_port == pin and partition.instances[flop][0].startswith("sg13g2_sdf"):
                        prefixed = tuple(f"{instance}/{gate}" for gate in inner_gates)
                        clocks[f"{instance}/{flop}"] = (port, gates + prefixed)

    flops = [name for name, (cell, _) in design.instances.items() if cell.startswith("sg13g2_sdf")]
    for instance, (cell, _) in design.instances.items():
        if cell in PARTITION_CELLS:
            flops += [f"{instance}/{name}" for name, (inner, _) in partition.instances.items()
                      if inner.startswith("sg13g2_sdf")]
    unchained = [flop for flop in flops if flop not in positions]
    unclocked = [flop for flop in flops if flop not in clocks]
    if unchained or unclocked:
        raise CheckError(f"{len(unchained)} flops on no chain (first {unchained[:3]}) and {len(unclocked)}"
                         f" on no clock port (first {unclocked[:3]}), so no capture can be checked")

    tied = {}
    for flop in flops:
        if "/" in flop:
            value = partition.tied(flop.split("/", 1)[1])
        else:
            value = design.tied(flop)
        if value is not None:
            tied[flop] = value

    enables = {}
    for gate in REGIONAL_GATES:
        cells = [name for name, (cell, _) in design.instances.items()
                 if cell == CLOCK_GATE and (name == gate or name.startswith(gate + "."))]
        if len(cells) != 1:
            raise CheckError(f"{len(cells)} clock gate cells for {gate} in the netlist")
        flop, parity = design.enable_flop(cells[0])
        enables[gate] = {"cell": cells[0], "flop": flop, "closed": parity}

    return {"positions": positions, "lengths": lengths, "parities": parities, "clocks": clocks,
            "tied": tied, "enables": enables, "flops": flops}


def write_map(scan, path):
    rows = sorted((chain, position, parity, flop) for flop, (chain, position, parity) in scan["positions"].items())
    with open(path, "w") as handle:
        handle.write("chain position inverted clock gates flop\n")
        for chain, position, parity, flop in rows:
            clock, gates = scan["clocks"][flop]
            handle.write(f"{chain} {position} {parity} {clock} {','.join(gates) or '-'} {flop}\n")


def random_rows(generator, chains, count):
    return [[generator.getrandbits(1) for _ in range(chains)] for _ in range(count)]


# Shift rows that leave each listed flop holding its value after the last row
def load(rows, scan, values):
    for flop, value in values.items():
        chain, position, parity = scan["positions"][flop]
        rows[len(rows) - 1 - position][chain] = value ^ parity


# Flop values that a capture needs: every tied flop the opposite of its D, every regional gate
# open but the closed one
def capture_values(scan, capture):
    values = {flop: 1 - value for flop, value in scan["tied"].items()}
    for gate, enable in scan["enables"].items():
        closed = gate == capture["closed"] and not capture.get("enable_open")
        values[enable["flop"]] = enable["closed"] if closed else 1 - enable["closed"]
    return values


# The flops before the capture, as loaded, and after it, as shifted out
def flop_values(scan, program, outputs, start):
    before = {}
    after = {}
    for flop, (chain, position, parity) in scan["positions"].items():
        before[flop] = program.inputs[start - 1 - position][chain] ^ parity
        length = scan["lengths"][chain]
        shifted = outputs[start + 3 + length - 1 - position][chain]
        after[flop] = shifted ^ scan["parities"][chain] ^ parity
    return before, after


def check_capture(scan, capture, before, after):
    closed = scan["enables"][capture["closed"]]["cell"]
    groups = {"a": [], "b": [], "c": []}
    for flop in scan["flops"]:
        domain, gates = scan["clocks"][flop]
        if closed in gates:
            groups["b"].append(flop)
        elif domain != capture["domain"]:
            groups["a"].append(flop)
        else:
            groups["c"].append(flop)
    changed = {key: [flop for flop in flops if before[flop] != after[flop]] for key, flops in groups.items()}
    # Certain to change: a tied D against the loaded value, and no gate but the open regional ones,
    # since a bank gate's enable comes from logic
    regional = {enable["cell"] for enable in scan["enables"].values()}
    certain = [flop for flop in groups["c"] if scan["tied"].get(flop, before[flop]) != before[flop]
               and set(scan["clocks"][flop][1]) <= regional]
    certain_changed = [flop for flop in certain if flop in changed["c"]]

    others = " and ".join(clock for clock in CLOCKS if clock != capture["domain"])
    gated = {scan["clocks"][flop][0] for flop in groups["b"]}
    note = "" if capture["domain"] in gated else f" ({' and '.join(sorted(gated))}, not pulsed)"
    lines = []
    held = {}
    held["a"] = not changed["a"]
    lines.append(f"  (a) {others} flops keep their values: {len(groups['a']) - len(changed['a'])} of"
                 f" {len(groups['a'])} kept  {verdict(held['a'])}")
    held["b"] = not changed["b"]
    lines.append(f"  (b) flops behind {capture['closed']} keep their values{note}:"
                 f" {len(groups['b']) - len(changed['b'])} of {len(groups['b'])} kept  {verdict(held['b'])}")
    held["c"] = bool(changed["c"]) and bool(certain) and len(certain_changed) == len(certain)
    lines.append(f"  (c) {capture['domain']} flops outside it take new values: {len(changed['c'])} of"
                 f" {len(groups['c'])} changed, {len(certain_changed)} of the {len(certain)} with a tied D"
                 f" loaded opposite  {verdict(held['c'])}")
    for key in "ab":
        for flop in changed[key][:5]:
            lines.append(f"      changed: {flop} ({scan['clocks'][flop][0]})")
    for flop in [flop for flop in certain if flop not in certain_changed][:5]:
        lines.append(f"      kept, D tied: {flop}")
    return held, lines


def verdict(held):
    return "pass" if held else "FAIL"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--netlist", help="this netlist instead of the level's latest stage")
    parser.add_argument("--partition-netlist", help="the dish partition's netlist, for the top")
    parser.add_argument("--out", help="work folder (default build/scan/LEVEL)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--failing-copies", action="store_true",
                        help="run the captures that break a claim instead; pass only if each claim fails")
    arguments = parser.parse_args()

    name = arguments.level
    level = LEVELS[name]
    if arguments.failing_copies and not level["captures"]:
        parser.error(f"{name} has no capture cycles")
    captures = FAILING_COPIES if arguments.failing_copies else level["captures"]
    build = pathlib.Path(arguments.build).resolve()
    out = pathlib.Path(arguments.out or build / "scan" / name).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    problems = {}

    try:
        if arguments.netlist:
            stage, netlist = "given", pathlib.Path(arguments.netlist).resolve()
        else:
            stage, netlist = latest_netlist(build, name, out)
        sources = [netlist]
        print(f"{name} netlist ({stage}): {netlist}")
        if level["partition"]:
            if arguments.partition_netlist:
                partition_stage, partition_path = "given", pathlib.Path(arguments.partition_netlist).resolve()
            else:
                partition_stage, partition_path = latest_netlist(build, level["partition"], out)
            print(f"{level['partition']} netlist ({partition_stage}): {partition_path}")
            sources.append(partition_path)
        for source in sources:
            if not source.is_file():
                raise CheckError(f"{source} is missing")

        flow = flow_chains(build, name)
        print(f"flow chain lengths: {flow['log']}")
        partition_lengths = {}
        if level["partition"]:
            partition_flow = flow_chains(build, level["partition"])
            partition_lengths = {index: chain["flops"] for index, chain in partition_flow["chains"].items()}
            print(f"partition chain lengths: {partition_flow['log']}")

        design = Netlist(netlist, name)
        partition = Netlist(sources[1], level["partition"]) if level["partition"] else None
        flop_total = design.flops() + (4 * partition.flops() if partition else 0)

        # Expected length: the flow's own flops plus the partition chains that the netlist joins in
        expected = {}
        traced = {}
        inversions = {}
        for index, chain in sorted(flow["chains"].items()):
            if chain["partitions"] == 0:
                expected[index] = chain["flops"]
            try:
                elements, parity = design.trace(index)
                for element in elements:
                    if element[0] == "partition":
                        parity ^= partition.trace(element[2])[1]
            except CheckError as error:
                problems[index] = str(error)
                continue
            flops = sum(1 for element in elements if element[0] == "flop")
            segments = [element[2] for element in elements if element[0] == "partition"]
            traced[index] = flops + sum(partition_lengths[segment] for segment in segments)
            inversions[index] = parity
            if flops != chain["flops"] or len(segments) != chain["partitions"]:
                problems[index] = (f"chain {index}: the netlist holds {flops} flops and {len(segments)} partition"
                                   f" chains, the flow logged {chain['flops']} and {chain['partitions']}")
                continue
            expected[index] = traced[index]

        # A capture needs every flop's place on its chain; without it the shift still runs
        scan = None
        unmapped = None
        if captures and problems:
            unmapped = "a chain could not be traced"
        elif captures:
            try:
                scan = scan_map(design, partition, level["chains"])
            except CheckError as error:
                unmapped = str(error)
        if scan is not None:
            write_map(scan, out / "chain_map.txt")
            for gate, enable in scan["enables"].items():
                print(f"{gate}: enable flop {enable['flop']}, loaded {enable['closed']} to close")
            print(f"flops with a tied D: {len(scan['tied'])}")
        planned = captures if scan is not None else []

        models, defined = cell_models(out)
        used = {cell for cell, _ in design.instances.values()}
        if level["partition"]:
            used |= {cell for cell, _ in partition.instances.values()}
        own_models = {CLOCK_GATE: ROOT / "tb/models/sg13g2_slgcp_1.sv"}
        missing = used - defined - set(own_models) - set(level["macros"]) - PARTITION_CELLS
        if missing:
            raise CheckError(f"no simulation model for {sorted(missing)}")

        macros = [SRAM / "verilog" / f"{macro}.v" for macro in level["macros"]]
        macros += [SRAM / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   SRAM / "verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
        benches = (SQUARE_SOURCE if name in RENAMED.values() else ROOT) / "tests/scan"
        hierarchy = benches / "partition_block.vlt"
        benches = [benches / "scan_program.sv", benches / f"{level['bench']}.sv"]
        files = [models] + [own_models[cell] for cell in sorted(used & set(own_models))] + sources + macros + benches
        for path in files:
            if not path.is_file():
                raise CheckError(f"{path} is missing")

        # Long enough for the longest chain; with a chain untraced, for every flop in one chain
        longest = max(traced.values()) if len(traced) == level["chains"] else flop_total
        cycles = max([longest] + list(expected.values())) + WINDOW + 64
        generator = Random(5)
        program = Program(level["chains"], level["clocks"])
        rows = random_rows(generator, level["chains"], cycles)
        starts = []
        for capture in planned:
            load(rows, scan, capture_values(scan, capture))
            program.shift(rows)
            starts.append(program.capture(sum(CLOCKS[clock] for clock in capture["pulsed"])))
            rows = random_rows(generator, level["chains"], max(scan["lengths"]))
        program.shift(rows)
        program.write(out / "program.hex")

        # The partition is compiled once as its own block, which halves the top's build. The
        # C++ is compiled unoptimized: the simulation takes under a minute, the compile minutes.
        options = ["--hierarchical", str(hierarchy)] if level["partition"] else []
        if options and not hierarchy.is_file():
            raise CheckError(f"{hierarchy} is missing")
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", level["bench"], "-Mdir", str(out / "obj"), "-o", "scan_sim",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        run(command + options + [str(path) for path in files], out / "build.log", 900)

        run([str(out / "obj/scan_sim"), f"+program={out / 'program.hex'}", f"+steps={len(program.words)}",
             "+verilator+rand+reset+2", "+verilator+seed+5"], out / "sim.log", 900)
        outputs = read_steps(out / "sim.log", level["chains"], len(program.words))
        measured = measure(program.inputs, outputs, level["chains"], cycles)
    except CheckError as error:
        print(f"SCAN FAIL {name}: {error}")
        return 1

    print(f"{'chain':>5}  {'clock':<8} {'flow':>6} {'netlist':>7} {'shifted':>7}  verdict")
    failed = 0
    for index in range(level["chains"]):
        clock = flow["chains"][index]["clock"]
        flow_length = expected.get(index)
        shifted, inverted = measured[index]
        if shifted is None:
            result = "FAIL, the pattern never returned"
        elif index in inversions and inverted != inversions[index]:
            result = f"FAIL, {'inverted' if inverted else 'not inverted'} against the netlist"
        elif flow_length is None:
            result = "FAIL, no flow length to compare"
        elif shifted != flow_length:
            result = f"FAIL, {shifted - flow_length:+d} against the flow"
        elif index in problems:
            result = "FAIL, the netlist differs from the flow's chain"
        elif scan is not None and scan["lengths"][index] != shifted:
            result = f"FAIL, the capture map holds {scan['lengths'][index]} flops"
        else:
            result = "pass"
        failed += result != "pass"
        print(f"{index:>5}  {clock:<8} {fmt(flow_length):>6} {fmt(traced.get(index)):>7} {fmt(shifted):>7}  {result}")
    for problem in problems.values():
        print(f"  {problem}")
    passed = level["chains"] - failed
    print(f"SCAN {'PASS' if failed == 0 else 'FAIL'} {name}: {passed} passed, {failed} failed")
    if not captures:
        return 0 if failed == 0 else 1

    # A capture is read only where every chain shifted as the map says
    if scan is None:
        print(f"CAPTURE FAIL {name}: no capture was run, {unmapped}")
        return 1
    if failed:
        print(f"CAPTURE FAIL {name}: the chains did not shift, so no capture was checked")
        return 1
    captures_failed = 0
    for number, (capture, start) in enumerate(zip(captures, starts), 1):
        before, after = flop_values(scan, program, outputs, start)
        held, lines = check_capture(scan, capture, before, after)
        pulsed = " and ".join(capture["pulsed"]) or "no clock"
        print(f"capture {number}: {pulsed} pulsed, {capture['closed']} closed"
              + (f" (failing copy {capture['name']})" if "breaks" in capture else ""))
        for line in lines:
            print(line)
        if "breaks" in capture:
            broken = not held[capture["breaks"]]
            print(f"  failing copy {capture['name']}: claim ({capture['breaks']})"
                  f" {'fails as it must' if broken else 'HOLDS, so the check cannot see this fault'}")
            captures_failed += not broken
        else:
            captures_failed += not all(held.values())
    if arguments.failing_copies:
        print(f"CAPTURE FAILING COPIES {'PASS' if captures_failed == 0 else 'FAIL'} {name}:"
              f" {len(captures) - captures_failed} of {len(captures)} broke their claim")
    else:
        print(f"CAPTURE {'PASS' if captures_failed == 0 else 'FAIL'} {name}:"
              f" {len(captures) - captures_failed} of {len(captures)} captures held every claim")
    return 0 if captures_failed == 0 else 1


def fmt(value):
    return "-" if value is None else str(value)


if __name__ == "__main__":
    sys.exit(main())
