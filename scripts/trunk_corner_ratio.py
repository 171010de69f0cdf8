#!/usr/bin/env python3
"""Slow-to-fast delay ratio of the elements a clock trunk can be built from, in sign-off's corners."""

import argparse
import os
import pathlib
import re
import subprocess
import sys
import tempfile

FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
PLATFORM = FLOW_HOME / "platforms/ihp-sg13g2"
TECH_LEF = PLATFORM / "lef/sg13g2_tech.lef"
CELL_LEF = PLATFORM / "lef/sg13g2_stdcell.lef"
RULES = PDK_ROOT / "ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
LIBERTY = {
    "slow": PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": PLATFORM / "lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
}

# Sign-off extracts IHP wires with the kit's nominal rules and scales every capacitance
# by 1.12 for the slow corner (max RC) and by 0.88 for the fast one (min RC); resistance
# is not scaled. The project's own checks do the same; the nominal column shows the
# ratio without the scaling.
SIGNOFF_SCALE = {"slow": 1.12, "fast": 0.88}
NOMINAL_SCALE = {"slow": 1.0, "fast": 1.0}

DBU = 1000
STAGES = 6
MEASURED = (2, 4)
NEIGHBORS = 1
INPUT_SLEW_NS = 0.1

BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
INVERTERS = ["sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"]
DELAY_CELLS = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
WIRE_DRIVER = "sg13g2_buf_16"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
WIRE_LENGTHS = {layer: (250, 500, 1000, 2000, 3000) for layer in LAYERS[:-1]}
WIRE_LENGTHS["TopMetal1"] = (500, 1000, 2000, 4000)
# The present trunk: buf_16 every 400 um at double width and spacing on Metal5 and TopMetal1
DOUBLE_WIDTH = (("Metal5", 400), ("TopMetal1", 400))

# Cut layers up from each routing layer, with cut size and the enclosures of the two metals
CUTS = {
    "Metal1": ("Via1", 0.19, 0.05, 0.05),
    "Metal2": ("Via2", 0.19, 0.05, 0.05),
    "Metal3": ("Via3", 0.19, 0.05, 0.05),
    "Metal4": ("Via4", 0.19, 0.05, 0.05),
    "Metal5": ("TopVia1", 0.42, 0.1, 0.42),
}


def lef_layers():
    """{routing layer: (direction, pitch, width, spacing)} from the technology LEF."""
    text = TECH_LEF.read_text()
    layers = {}
    for name, body in re.findall(r"^LAYER (\w+)\s*\n(.*?)^END \1", text, re.M | re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)[1]
        pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)[1])
        width = float(re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)[1])
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)", body, re.M)
        layers[name] = (direction, pitch, width, float(spacing[1]) if spacing else pitch - width)
    return layers


def lef_cells(names):
    """{cell: (width, height, {pin: access point})}, the point being the middle of the pin's largest Metal1 shape."""
    text = CELL_LEF.read_text()
    cells = {}
    for name in names:
        body = re.search(rf"^MACRO {name}\s*\n(.*?)^END {name}\b", text, re.M | re.S)[1]
        width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
        pins = {}
        for pin, pin_body in re.findall(r"^\s*PIN (\w+)\s*\n(.*?)^\s*END \1", body, re.M | re.S):
            rects = [tuple(map(float, rect)) for rect in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", pin_body)]
            if rects:
                x0, y0, x1, y1 = max(rects, key=lambda r: (r[2] - r[0]) * (r[3] - r[1]))
                pins[pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
        cells[name] = (width, height, pins)
    return cells


def units(value):
    return int(round(value * DBU))


class Bench:
    """Chains of cells in one layout: instances, nets with routes, and the Verilog to time them."""

    def __init__(self, cells, layers):
        self.cells = cells
        self.layers = layers
        self.instances = []
        self.nets = []
        self.inputs = []
        self.cases = []
        self.origin_y = 0.0

    def place(self, name, cell, x, y):
        self.instances.append((name, cell, x, y))
        width, height, pins = self.cells[cell]
        return {pin: (x + px, y + py) for pin, (px, py) in pins.items()}

    def cell_chain(self, label, cell, fanout):
        """Identical cells in a row, each driving the next and fanout - 1 side loads, wires left out."""
        width, height, pins = self.cells[cell]
        output = "Y" if "Y" in pins else "X"
        prefix = f"c{len(self.cases)}"
        self.inputs.append(f"{prefix}_in")
        net = f"{prefix}_in"
        y = self.origin_y
        x = 0.0
        for stage in range(STAGES + 1):
            self.place(f"{prefix}_s{stage}", cell, x, y)
            self.nets.append([net, [(f"{prefix}_s{stage}", "A")], None])
            if stage:
                self.nets[-1][1].insert(0, (f"{prefix}_s{stage - 1}", output))
            for side in range(1, fanout):
                load = f"{prefix}_s{stage}_load{side}"
                self.place(load, cell, x + side * (width + 1), y + height + 1)
                self.nets[-1][1].append((load, "A"))
            net = f"{prefix}_n{stage}"
            x += fanout * (width + 1)
        self.nets.append([net, [(f"{prefix}_s{STAGES}", output)], None])
        self.origin_y += 2 * height + 10
        self.cases.append({"label": label, "kind": "cell", "prefix": prefix})

    def wire_chain(self, label, layer, length, double=False):
        """WIRE_DRIVER cells joined by straight wires on one layer, between parallel neighbor chains."""
        direction, _, width, spacing = self.layers[layer]
        if double:
            width, spacing = 2 * width, 2 * spacing
        step = width + spacing
        cell_width, cell_height, pins = self.cells[WIRE_DRIVER]
        along = "x" if direction == "HORIZONTAL" else "y"
        prefix = f"c{len(self.cases)}"
        base_y = self.origin_y
        for lane in range(-NEIGHBORS, NEIGHBORS + 1):
            lane_prefix = prefix if lane == 0 else f"{prefix}_lane{lane + NEIGHBORS}"
            self.inputs.append(f"{lane_prefix}_in")
            net = f"{lane_prefix}_in"
            points = []
            for stage in range(STAGES + 1):
                offset = stage * (length + cell_width)
                x = offset if along == "x" else lane * step
                y = base_y + (lane * step if along == "x" else offset)
                points.append(self.place(f"{lane_prefix}_s{stage}", WIRE_DRIVER, x, y))
                terminals = [(f"{lane_prefix}_s{stage}", "A")]
                route = None
                if stage:
                    terminals.insert(0, (f"{lane_prefix}_s{stage - 1}", "X"))
                    route = (layer, points[stage - 1]["X"], points[stage]["A"], along, "double" if double else None)
                self.nets.append([net, terminals, route])
                net = f"{lane_prefix}_n{stage}"
            self.nets.append([net, [(f"{lane_prefix}_s{STAGES}", "X")], None])
        span = STAGES * (length + cell_width) + cell_width
        self.origin_y += (cell_height + 10 if along == "x" else span + 10) + 2 * NEIGHBORS * step
        self.cases.append({"label": label, "kind": "wire", "prefix": prefix})

    def route_text(self, route):
        layer, start, end, along, _ = route
        order = LAYERS.index(layer)
        (x0, y0), (x1, y1) = start, end
        parts = []
        for point in ((x0, y0), (x1, y1)):
            for below in LAYERS[:order]:
                parts.append(f"{below} ( {units(point[0])} {units(point[1])} ) via_{below}")
        if along == "x":
            run = f"{layer} ( {units(x0)} {units(y0)} ) ( {units(x1)} * ) ( * {units(y1)} )"
        else:
            run = f"{layer} ( {units(x0)} {units(y0)} ) ( * {units(y1)} ) ( {units(x1)} * )"
        parts.append(run)
        return "\n    NEW ".join(parts)

    def def_text(self):
        xs = [x for _, _, x, _ in self.instances]
        ys = [y for _, _, _, y in self.instances]
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN chains ;",
                 f"UNITS DISTANCE MICRONS {DBU} ;",
                 f"DIEAREA ( {units(min(xs) - 100)} {units(min(ys) - 100)} ) ( {units(max(xs) + 100)} {units(max(ys) + 100)} ) ;"]
        lines.append(f"VIAS {len(CUTS)} ;")
        for below, (cut, size, enclosure_below, enclosure_above) in CUTS.items():
            above = LAYERS[LAYERS.index(below) + 1]
            rects = [(below, size / 2 + enclosure_below), (cut, size / 2), (above, size / 2 + enclosure_above)]
            lines.append(f"- via_{below} " + " ".join(f"+ RECT {layer} ( {-units(half)} {-units(half)} ) ( {units(half)} {units(half)} )"
                                                     for layer, half in rects) + " ;")
        lines.append("END VIAS")
        lines.append("NONDEFAULTRULES 1 ;")
        lines.append("- double " + " ".join(f"+ LAYER {layer} WIDTH {units(2 * self.layers[layer][2])} SPACING {units(2 * self.layers[layer][3])}"
                                            for layer in LAYERS) + " ;")
        lines.append("END NONDEFAULTRULES")
        lines.append(f"COMPONENTS {len(self.instances)} ;")
        for name, cell, x, y in self.instances:
            lines.append(f"- {name} {cell} + PLACED ( {units(x)} {units(y)} ) N ;")
        lines.append("END COMPONENTS")
        lines.append(f"PINS {len(self.inputs)} ;")
        for port in self.inputs:
            lines.append(f"- {port} + NET {port} + DIRECTION INPUT + USE SIGNAL ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(self.nets)} ;")
        for name, terminals, route in self.nets:
            text = f"- {name}" + ("" if name not in self.inputs else f" ( PIN {name} )")
            text += "".join(f" ( {instance} {pin} )" for instance, pin in terminals)
            if route:
                if route[4]:
                    text += f" + NONDEFAULTRULE {route[4]}"
                text += "\n  + ROUTED " + self.route_text(route)
            lines.append(text + " ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"

    def verilog_text(self):
        wires = [name for name, _, _ in self.nets if name not in self.inputs]
        connections = {}
        for name, terminals, _ in self.nets:
            for instance, pin in terminals:
                connections.setdefault(instance, []).append(f".{pin}({name})")
        lines = [f"module chains({', '.join(self.inputs)});"]
        lines += [f"  input {port};" for port in self.inputs]
        lines += [f"  wire {name};" for name in wires]
        lines += [f"  {cell} {name} ({', '.join(connections.get(name, []))});" for name, cell, _, _ in self.instances]
        lines.append("endmodule")
        return "\n".join(lines) + "\n"


EXTRACT = """
read_lef {tech}
read_lef {cells}
read_def {layout}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file {rules}
write_spef {spef}
puts "DONE"
"""

TIME = """
read_liberty {liberty}
read_verilog {netlist}
link_design chains
read_spef {spef}
create_clock -name edge -period 20 [get_ports *_in]
set_propagated_clock [all_clocks]
set_input_transition {slew} [get_ports *_in]

# Pin properties read before the first report crash the timer
report_checks -unconstrained -format end > /dev/null

foreach pin {{{pins}}} {{
  set arrival [get_property [get_pins $pin] arrival_max_rise]
  if {{![string is double -strict $arrival]}} {{
    puts "ERROR no rising arrival at $pin"
    exit 2
  }}
  puts "PIN $pin $arrival [get_property [get_pins $pin] slew_max_rise]"
}}
puts "DONE"
"""


def run(tool, script, folder, name):
    path = folder / f"{name}.tcl"
    path.write_text(script)
    result = subprocess.run([tool, "-no_init", "-exit", str(path)], capture_output=True, text=True, cwd=folder, timeout=1800)
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "\nDONE" not in result.stdout:
        sys.exit(f"{tool} session {name} failed, see {folder / name}.log")
    return result.stdout


def scaled_spef(spef, scale, path):
    text = spef.read_text()
    if "*C_UNIT 1 PF" not in text:
        sys.exit(f"{spef}: no '*C_UNIT 1 PF' line to scale")
    path.write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
    return path


def pins_of(case):
    """Pins whose arrivals give one stage: the input of the measured stages and, for wires, the driver output."""
    prefix = case["prefix"]
    first, last = MEASURED
    pins = [f"{prefix}_s{first}/A", f"{prefix}_s{last}/A"]
    if case["kind"] == "wire":
        pins += [f"{prefix}_s{stage}/X" for stage in range(first, last)]
        pins += [f"{prefix}_s{stage}/A" for stage in range(first + 1, last)]
    return pins


def stage_figures(case, arrivals):
    """Mean rising delay per stage over the measured stages, and for wires the wire's part of it."""
    prefix = case["prefix"]
    first, last = MEASURED
    count = last - first
    total = (arrivals[f"{prefix}_s{last}/A"][0] - arrivals[f"{prefix}_s{first}/A"][0]) / count
    wire = None
    if case["kind"] == "wire":
        wire = sum(arrivals[f"{prefix}_s{stage + 1}/A"][0] - arrivals[f"{prefix}_s{stage}/X"][0]
                   for stage in range(first, last)) / count
    slew = arrivals[f"{prefix}_s{last}/A"][1]
    return total, wire, slew


def measure(bench, folder):
    layout = folder / "chains.def"
    netlist = folder / "chains.v"
    spef = folder / "chains.spef"
    layout.write_text(bench.def_text())
    netlist.write_text(bench.verilog_text())
    run("openroad", EXTRACT.format(tech=TECH_LEF, cells=CELL_LEF, layout=layout, rules=RULES, spef=spef), folder, "extract")
    routed = sum(1 for _, _, route in bench.nets if route)
    extracted = len(re.findall(r"^\*D_NET ", spef.read_text(), re.M))
    if extracted < routed:
        sys.exit(f"{spef}: {extracted} nets extracted of {routed} routed")

    pins = [pin for case in bench.cases for pin in pins_of(case)]
    results = {}
    for method, scales in (("signoff", SIGNOFF_SCALE), ("nominal", NOMINAL_SCALE)):
        for corner, scale in scales.items():
            corner_spef = scaled_spef(spef, scale, folder / f"chains_{method}_{corner}.spef")
            text = run("sta", TIME.format(liberty=LIBERTY[corner], netlist=netlist, spef=corner_spef, slew=INPUT_SLEW_NS,
                                          pins=" ".join(pins)), folder, f"time_{method}_{corner}")
            arrivals = {fields[1]: (float(fields[2]), float(fields[3]))
                        for fields in (line.split() for line in text.splitlines()) if fields and fields[0] == "PIN"}
            missing = [pin for pin in pins if pin not in arrivals]
            if missing:
                sys.exit(f"no arrival at {missing[0]} in {method} {corner}")
            results[(method, corner)] = {case["label"]: stage_figures(case, arrivals) for case in bench.cases}
    return results


def build_bench():
    layers = lef_layers()
    cells = lef_cells(sorted(set(BUFFERS + INVERTERS + DELAY_CELLS + [WIRE_DRIVER])))
    bench = Bench(cells, layers)
    for cell in BUFFERS + INVERTERS:
        bench.cell_chain(f"{cell.removeprefix('sg13g2_')}, fanout 4", cell, 4)
    for cell in DELAY_CELLS:
        bench.cell_chain(f"{cell.removeprefix('sg13g2_')}, fanout 1", cell, 1)
    for layer in LAYERS:
        for length in WIRE_LENGTHS[layer]:
            bench.wire_chain(f"{WIRE_DRIVER.removeprefix('sg13g2_')} + {length} um {layer}", layer, length)
    for layer, length in DOUBLE_WIDTH:
        bench.wire_chain(f"{WIRE_DRIVER.removeprefix('sg13g2_')} + {length} um {layer} 2W2S", layer, length, double=True)
    return bench


def print_table(bench, results):
    print("Stage delays on rising edges, each stage driving the next identical one; wires with a neighbor at")
    print("spacing on each side. Sign-off corners: slow Liberty with capacitance x1.12, fast with x0.88;")
    print("nominal: one unscaled extraction at both corners.")
    print()
    header = (f"{'element':<34} {'slow ns':>8} {'fast ns':>8} {'ratio':>6} {'nominal':>8}   "
              f"{'wire slow':>9} {'wire ratio':>10} {'wire nominal':>12} {'slew slow':>9}")
    print(header)
    print("-" * len(header))
    for case in bench.cases:
        label = case["label"]
        slow, slow_wire, slow_slew = results[("signoff", "slow")][label]
        fast, fast_wire, _ = results[("signoff", "fast")][label]
        nominal_slow, nominal_slow_wire, _ = results[("nominal", "slow")][label]
        nominal_fast, nominal_fast_wire, _ = results[("nominal", "fast")][label]
        line = f"{label:<34} {slow:8.3f} {fast:8.3f} {slow / fast:6.2f} {nominal_slow / nominal_fast:8.2f}   "
        if slow_wire is not None:
            line += (f"{slow_wire:9.3f} {slow_wire / fast_wire:10.2f} {nominal_slow_wire / nominal_fast_wire:12.2f}")
        else:
            line += " " * 33
        print(line + f" {slow_slew:9.3f}")
    print()
    print(f"window ratio 2.0 / 1.6 = {2.0 / 1.6:.2f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", type=pathlib.Path, help="folder for the layout, parasitics and logs (default: a temporary one)")
    arguments = parser.parse_args()
    for path in (TECH_LEF, CELL_LEF, RULES, *LIBERTY.values()):
        if not path.is_file():
            sys.exit(f"missing input {path}")
    bench = build_bench()
    if arguments.work:
        arguments.work.mkdir(parents=True, exist_ok=True)
        print_table(bench, measure(bench, arguments.work.resolve()))
    else:
        with tempfile.TemporaryDirectory() as folder:
            print_table(bench, measure(bench, pathlib.Path(folder)))


if __name__ == "__main__":
    main()
