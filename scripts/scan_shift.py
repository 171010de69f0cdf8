#!/usr/bin/env python3
"""Scan shift simulation of a stitched netlist, chain by chain, against the flow's chain lengths."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SRAM = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram"
CELL_LIBERTY = PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PLATFORM_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef"

# Pattern bits compared after a chain has filled; a false match is 2^-256 likely
WINDOW = 256

LEVELS = {
    "dbf_dish": {
        "chains": 4,
        "bench": "dbf_dish_scan_tb",
        "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"],
    },
    "lychee_dbf": {
        "chains": 8,
        "bench": "lychee_dbf_scan_tb",
        "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist",
                   "RM_IHPSG13_1P_256x64_c2_bm_bist"],
    },
}

# Latest stage first; a stage whose Verilog is missing is read from its DEF
STAGES = [
    ("routed", "results/6_final.v", "results/6_final.def"),
    ("placed", "placed/{name}.v", "placed/{name}.def"),
]

PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate4sd\d|inv)_\d+$")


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
    if name == "lychee_dbf":
        lefs.append(build / "dbf_dish/views/dbf_dish.lef")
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
    if name == "dbf_dish":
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
            if name == "dbf_dish":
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

    # Walk one chain from its scan input: flops, partition chains and buffers
    def trace(self, index):
        net = self.root(f"scan_in[{index}]")
        flops = 0
        segments = []
        seen = set()
        while True:
            if net in seen:
                raise CheckError(f"chain {index} loops back on itself")
            seen.add(net)
            steps = self.scan_loads(net)
            if len(steps) != 1:
                where = f"after {flops} flops and {len(segments)} partition chains"
                raise CheckError(f"chain {index} has {len(steps)} scan loads {where}")
            kind, instance, pin = steps[0]
            if kind == "port":
                if instance != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} leaves on {instance}")
                return flops, segments
            if kind == "flop":
                flops += 1
            else:
                segments.append((instance, int(pin[pin.index("[") + 1:-1])))
            net = self.output_net(instance, pin)
            if net is None:
                raise CheckError(f"chain {index}: {instance} has no {pin} net")

    # Scan inputs and scan outputs that a net reaches, through buffers that also feed logic
    def scan_loads(self, net):
        steps = []
        nets = [net]
        seen = {net}
        while nets:
            net = nets.pop()
            port = self.port_of(net)
            if port is not None:
                steps.append(("port", port, None))
            for instance, pin in self.sinks.get(net, []):
                cell = self.instances[instance][0]
                if cell.startswith("sg13g2_sdf") and pin == "SCD":
                    steps.append(("flop", instance, "Q"))
                elif cell == "dbf_dish" and pin.startswith("scan_in["):
                    steps.append(("partition", instance, pin.replace("scan_in", "scan_out")))
                elif PASS_THROUGH.match(cell) and pin == "A":
                    following = self.output_net(instance, "Y" if "_inv_" in cell else "X")
                    if following is not None and following not in seen:
                        seen.add(following)
                        nets.append(following)
        return steps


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


def measure(log, chains, cycles):
    shifted_in = [[] for _ in range(chains)]
    shifted_out = [[] for _ in range(chains)]
    done = False
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or len(fields[2]) != chains or len(fields[3]) != chains:
                raise CheckError(f"unparsed line in {log}: {line}")
            for chain in range(chains):
                shifted_in[chain].append(fields[2][chains - 1 - chain])
                shifted_out[chain].append(fields[3][chains - 1 - chain])
        elif line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("%Error") or "SCAN FAIL" in line:
            raise CheckError(f"{log}: {line}")
    if not done or len(shifted_in[0]) != cycles:
        raise CheckError(f"{log} holds {len(shifted_in[0])} of {cycles} shift cycles")

    # The bit shifted in at edge j leaves after edge j + length - 1
    lengths = []
    for chain in range(chains):
        pattern_in = "".join(shifted_in[chain])
        pattern_out = "".join(shifted_out[chain])
        length = None
        start = 0
        while True:
            lag = pattern_out.find(pattern_in[:WINDOW], start)
            if lag < 0:
                break
            if pattern_out[lag:] == pattern_in[:cycles - lag]:
                length = lag + 1
                break
            start = lag + 1
        lengths.append(length)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--build", default=str(ROOT / "build"))
    parser.add_argument("--netlist", help="this netlist instead of the level's latest stage")
    parser.add_argument("--partition-netlist", help="the dish partition's netlist, for the top")
    parser.add_argument("--out", help="work folder (default build/scan/LEVEL)")
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    arguments = parser.parse_args()

    name = arguments.level
    level = LEVELS[name]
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
        if name == "lychee_dbf":
            if arguments.partition_netlist:
                partition_stage, partition_path = "given", pathlib.Path(arguments.partition_netlist).resolve()
            else:
                partition_stage, partition_path = latest_netlist(build, "dbf_dish", out)
            print(f"dbf_dish netlist ({partition_stage}): {partition_path}")
            sources.append(partition_path)
        for source in sources:
            if not source.is_file():
                raise CheckError(f"{source} is missing")

        flow = flow_chains(build, name)
        print(f"flow chain lengths: {flow['log']}")
        partition_lengths = {}
        if name == "lychee_dbf":
            partition_flow = flow_chains(build, "dbf_dish")
            partition_lengths = {index: chain["flops"] for index, chain in partition_flow["chains"].items()}
            print(f"partition chain lengths: {partition_flow['log']}")

        design = Netlist(netlist, name)
        partition = Netlist(sources[1], "dbf_dish") if name == "lychee_dbf" else None
        flop_total = design.flops() + (4 * partition.flops() if partition else 0)

        # Expected length: the flow's own flops plus the partition chains that the netlist joins in
        expected = {}
        traced = {}
        for index, chain in sorted(flow["chains"].items()):
            if chain["partitions"] == 0:
                expected[index] = chain["flops"]
            try:
                flops, segments = design.trace(index)
            except CheckError as error:
                problems[index] = str(error)
                continue
            traced[index] = flops + sum(partition_lengths[segment] for _, segment in segments)
            if flops != chain["flops"] or len(segments) != chain["partitions"]:
                problems[index] = (f"chain {index}: the netlist holds {flops} flops and {len(segments)} partition"
                                   f" chains, the flow logged {chain['flops']} and {chain['partitions']}")
                continue
            expected[index] = traced[index]

        models, defined = cell_models(out)
        used = {cell for cell, _ in design.instances.values()}
        if name == "lychee_dbf":
            used |= {cell for cell, _ in partition.instances.values()}
        own_models = {"sg13g2_slgcp_1": ROOT / "tb/models/sg13g2_slgcp_1.sv"}
        missing = used - defined - set(own_models) - set(level["macros"]) - {"dbf_dish"}
        if missing:
            raise CheckError(f"no simulation model for {sorted(missing)}")

        macros = [SRAM / "verilog" / f"{macro}.v" for macro in level["macros"]]
        macros += [SRAM / "verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
                   SRAM / "verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
        benches = [ROOT / "tests/scan/scan_pattern.sv", ROOT / f"tests/scan/{level['bench']}.sv"]
        files = [models] + [own_models[cell] for cell in sorted(used & set(own_models))] + sources + macros + benches
        for path in files:
            if not path.is_file():
                raise CheckError(f"{path} is missing")

        # The partition is compiled once as its own block, which halves the top's build. The
        # C++ is compiled unoptimized: the shift takes well under a second, the compile minutes.
        options = ["--hierarchical", str(ROOT / "tests/scan/partition_block.vlt")] if name == "lychee_dbf" else []
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
                   "--top-module", level["bench"], "-Mdir", str(out / "obj"), "-o", "scan_sim",
                   "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"]
        run(command + options + [str(path) for path in files], out / "build.log", 900)

        # Long enough for the longest chain; with a chain untraced, for every flop in one chain
        longest = max(traced.values()) if len(traced) == level["chains"] else flop_total
        cycles = max([longest] + list(expected.values())) + WINDOW + 64
        run([str(out / "obj/scan_sim"), f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+5"],
            out / "sim.log", 300)
        lengths = measure(out / "sim.log", level["chains"], cycles)
    except CheckError as error:
        print(f"SCAN FAIL {name}: {error}")
        return 1

    print(f"{'chain':>5}  {'clock':<8} {'flow':>6} {'netlist':>7} {'shifted':>7}  verdict")
    failed = 0
    for index in range(level["chains"]):
        clock = flow["chains"][index]["clock"]
        flow_length = expected.get(index)
        shifted = lengths[index]
        if shifted is None:
            verdict = "FAIL, the pattern never returned"
        elif flow_length is None:
            verdict = "FAIL, no flow length to compare"
        elif shifted != flow_length:
            verdict = f"FAIL, {shifted - flow_length:+d} against the flow"
        elif index in problems:
            verdict = "FAIL, the netlist differs from the flow's chain"
        else:
            verdict = "pass"
        failed += verdict != "pass"
        print(f"{index:>5}  {clock:<8} {fmt(flow_length):>6} {fmt(traced.get(index)):>7} {fmt(shifted):>7}  {verdict}")
    for problem in problems.values():
        print(f"  {problem}")
    passed = level["chains"] - failed
    print(f"SCAN {'PASS' if failed == 0 else 'FAIL'} {name}: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


def fmt(value):
    return "-" if value is None else str(value)


if __name__ == "__main__":
    sys.exit(main())
