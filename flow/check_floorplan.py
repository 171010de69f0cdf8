#!/usr/bin/env python3
"""Hold a placed or routed dish partition and its flow settings to the floorplan and scan targets."""
import argparse
import re
import sys

SPINE_EDGE_TOLERANCE_UM = 1.0
# The top's routing tracks on Metal1 to Metal5, which the partition's pins must land on
TRACK_Y_UM = 0.42
SITE_UM = 0.48
ROW_UM = 3.78
ASPECT = (2.15, 2.35)
# The clock tree and its repairs add about two points between placement and routing
UTILIZATION_WINDOW = {"placed": (48.0, 52.0), "routed": (50.0, 54.0)}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
# Buffers and the delay cells of hold repair, which the chains pass through after the tree
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
# Repairs also carry a chain through pairs of inverters
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def section(text, name):
    start = re.search(r"^%s \d+ ;" % name, text, re.M)
    if not start:
        return ""
    end = text.index("END %s" % name, start.end())
    return text[start.end():end]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = {}
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", section(text, "COMPONENTS")):
        components[name] = {"master": master, "x": float(x) / units, "y": float(y) / units, "orient": orient}

    pins = {}
    for block in section(text, "PINS").split("\n    - ")[1:]:
        name = block.split()[0]
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if place:
            pins[name] = {"layer": layer.group(1) if layer else None,
                          "x": float(place.group(1)) / units, "y": float(place.group(2)) / units}
        else:
            pins[name] = None

    nets = {}
    layers = set()
    for block in section(text, "NETS").split("\n    - ")[1:]:
        name = block.split()[0]
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", block)
        layers.update(re.findall(r"(?:ROUTED|NEW) (\w+)", block))
    return die, components, pins, nets, layers


class Check:
    def __init__(self):
        self.failures = 0

    def judge(self, ok, label, detail):
        print("%s  %-14s %s" % ("PASS" if ok else "FAIL", label, detail))
        if not ok:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=sorted(UTILIZATION_WINDOW), default="placed")
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes = read_sizes(args.lef)
    die, components, pins, nets, routed_layers = read_def(args.def_file)
    check = Check()

    missing = sorted({c["master"] for c in components.values()} - set(sizes))
    if missing:
        sys.exit("no LEF size for %s" % ", ".join(missing))

    # Outline on the site and row grid, at the planned shape
    core = [float(v) for v in settings["CORE_AREA"].split()]
    planned_die = [float(v) for v in settings["DIE_AREA"].split()]
    def on_grid(length, pitch):
        return abs(length / pitch - round(length / pitch)) < 1e-6
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check.judge(all(abs(a - b) < 0.005 for a, b in zip(die, planned_die)), "outline",
                "die %.2f by %.2f um, flow settings %.2f by %.2f" % (
                    die_width, die_height, planned_die[2] - planned_die[0], planned_die[3] - planned_die[1]))
    check.judge(all(on_grid(v, SITE_UM) for v in (die_width, core[0], core_width))
                and all(on_grid(v, ROW_UM) for v in (die_height, core[1], core_height))
                and ASPECT[0] <= core_width / core_height <= ASPECT[1], "shape",
                "core %d sites by %d rows, %.2f to 1, planned %.2f to %.2f" % (
                    round(core_width / SITE_UM), round(core_height / ROW_UM), core_width / core_height, *ASPECT))

    # Utilization
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros = {n: c for n, c in components.items() if sizes[c["master"]][2] == "BLOCK"}
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros.values())
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for n, c in components.items()
                    if n not in macros and not re.search(r"_(fill|decap)_", c["master"]))
    utilization = 100.0 * cell_area / (core_area - macro_area)
    low, high = UTILIZATION_WINDOW[args.stage]
    check.judge(float(settings["UTILIZATION_TARGET"]) == 52.0, "target", "flow aims at %s%%" % settings["UTILIZATION_TARGET"])
    check.judge(low <= utilization <= high, "utilization",
                "%.1f%% of the core less macros, %s window %.0f to %.0f%%" % (utilization, args.stage, low, high))

    # Macros: buffers along the north edge facing down, the table along the south edge flipped
    def box(component):
        width, height = sizes[component["master"]][:2]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    buffers = sorted((n for n, c in macros.items() if c["master"] == "RM_IHPSG13_2P_256x32_c2_bm_bist"),
                     key=lambda n: macros[n]["x"])
    tables = [n for n, c in macros.items() if c["master"] == "RM_IHPSG13_1P_256x64_c2_bm_bist"]
    check.judge(len(buffers) == 2 and len(tables) == 1, "macros", "%d buffers, %d tables" % (len(buffers), len(tables)))
    for name in buffers:
        top = box(macros[name])[3]
        check.judge(macros[name]["orient"] == "N" and abs(top - core[3]) < 1.0, "buffer",
                    "%s %s, top edge %.2f against core top %.2f" % (name, macros[name]["orient"], top, core[3]))
    if len(buffers) == 2:
        left, right = box(macros[buffers[0]]), box(macros[buffers[1]])
        check.judge(left[1] == right[1] and left[2] <= right[0], "side by side",
                    "gap %.2f um at y %.2f" % (right[0] - left[2], left[1]))
    for name in tables:
        bottom = box(macros[name])[1]
        check.judge(macros[name]["orient"] == "FS" and abs(bottom - core[1]) < 1.0, "table",
                    "%s %s, bottom edge %.2f against core bottom %.2f" % (name, macros[name]["orient"], bottom, core[1]))

    # Keep-outs round the macros
    halo_x, halo_y = float(settings["MACRO_HALO_X"]), float(settings["MACRO_HALO_Y"])
    intruders = []
    for name, component in components.items():
        if name in macros:
            continue
        x0, y0, x1, y1 = box(component)
        for macro in macros.values():
            m0, n0, m1, n1 = box(macro)
            if x0 < m1 + halo_x and x1 > m0 - halo_x and y0 < n1 + halo_y and y1 > n0 - halo_y:
                intruders.append(name)
                break
    check.judge(not intruders, "keep-out", "%d cells within %.0f by %.0f um of a macro%s" % (
        len(intruders), halo_x, halo_y, (": " + ", ".join(intruders[:3])) if intruders else ""))

    # Pins on the spine-side (east) edge
    unplaced = [n for n, p in pins.items() if p is None and n not in ("VDD", "VSS")]
    off_edge = [n for n, p in pins.items() if p and n not in ("VDD", "VSS") and p["x"] < die[2] - SPINE_EDGE_TOLERANCE_UM]
    check.judge(not unplaced and not off_edge, "pin side", "%d signal pins, %d off the east edge, %d unplaced%s" % (
        len([n for n in pins if n not in ("VDD", "VSS")]), len(off_edge), len(unplaced),
        (": " + ", ".join((off_edge + unplaced)[:3])) if off_edge or unplaced else ""))

    # Pins on the top's tracks, in the north half, next to the interface corner,
    # with clk_dsp nearest the corner and the input bus south of the others
    placed_pins = {n: p for n, p in pins.items() if p and n not in ("VDD", "VSS")}
    off_track = [n for n, p in placed_pins.items() if not on_grid(p["y"], TRACK_Y_UM)]
    check.judge(not off_track, "pin tracks", "%d pins off the %.2f um grid%s" % (
        len(off_track), TRACK_Y_UM, (": " + ", ".join(sorted(off_track)[:3])) if off_track else ""))
    if placed_pins:
        lowest = min(p["y"] for p in placed_pins.values())
        highest = max(placed_pins, key=lambda n: placed_pins[n]["y"])
        inputs = [p["y"] for n, p in placed_pins.items() if n.startswith("in_")]
        others = [p["y"] for n, p in placed_pins.items()
                  if re.match(r"(sum|tap|wt|time|cfg)_", n)]
        check.judge(lowest >= (die[1] + die[3]) / 2 and highest == "clk_dsp" and max(inputs) < min(others),
                    "pin order", "pins from y %.2f to %.2f um, %s at the corner, input bus below the datapath ports" % (
                        lowest, placed_pins[highest]["y"], highest))

    # Scan chains
    loads = {}
    drivers = {}
    net_of = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if pin in ("Q", "X", "Y", "Q_N", "GCLK") or (master.startswith("RM_") and "DOUT" in pin):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {pin: net for net, terms in nets.items() for instance, pin in terms if instance == "PIN"}

    def clock_port(instance):
        net = net_of.get((instance, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            ports = [p for i, p in nets[net] if i == "PIN"]
            if ports:
                return ports[0]
            driver = drivers.get(net)
            if driver is not None and driver[1] == "GCLK":
                net = net_of.get((driver[0], "CLK"))
                continue
            if driver is None or not (BUFFER.match(components[driver[0]]["master"])
                                      or INVERTER.match(components[driver[0]]["master"])):
                return None
            net = net_of.get((driver[0], "A"))
        return None

    flops = {n for n, c in components.items() if c["master"].startswith("sg13g2_sdf")}
    chain_clocks = settings["SCAN_CHAIN_CLOCKS"].split()
    on_chains = set()
    def reach(net):
        """Scan inputs and ports that a net reaches in its own polarity, through buffers and inverters."""
        scan_inputs, ports, frontier, seen = [], [], [(net, 0)], set()
        while frontier:
            current, inverted = frontier.pop()
            if current is None or (current, inverted) in seen:
                continue
            seen.add((current, inverted))
            if not inverted:
                ports += [p for i, p in nets[current] if i == "PIN"]
            for instance, pin in loads.get(current, []):
                if pin == "SCD" and instance in flops and not inverted:
                    scan_inputs.append(instance)
                elif pin == "A" and BUFFER.match(components[instance]["master"]):
                    frontier.append((net_of.get((instance, "X")), inverted))
                elif pin == "A" and INVERTER.match(components[instance]["master"]):
                    frontier.append((net_of.get((instance, "Y")), 1 - inverted))
        return scan_inputs, ports

    for index, clock in enumerate(chain_clocks):
        net = port_net.get("scan_in[%d]" % index)
        members = []
        visited = set()
        while net is not None:
            scan_inputs, ports = reach(net)
            if "scan_out[%d]" % index in ports:
                break
            nexts = [i for i in scan_inputs if i not in visited]
            if len(nexts) != 1:
                net = None
                break
            members.append(nexts[0])
            visited.add(nexts[0])
            net = net_of.get((nexts[0], "Q"))
        closed = net is not None
        domains = sorted({clock_port(m) or "?" for m in members})
        on_chains.update(members)
        last = members[-1] if members else ""
        check.judge(closed and members and domains == [clock] and "stage1" not in last, "chain %d" % index,
                    "%d flops, %s, domain %s (planned %s), last %s" % (
                        len(members), "scan_in to scan_out" if closed else "open", ",".join(domains), clock, last))
    check.judge(on_chains == flops, "chained", "%d of %d scan flops on a chain" % (len(on_chains & flops), len(flops)))

    # Routing layers
    low_layer, high_layer = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    outside = sorted(layer for layer in routed_layers if layer not in SIGNAL_LAYERS)
    pin_layers = {p["layer"] for n, p in pins.items() if p and n not in ("VDD", "VSS")}
    check.judge(low_layer in SIGNAL_LAYERS[:2] and high_layer == "Metal5" and not outside
                and pin_layers <= set(SIGNAL_LAYERS), "layers",
                "flow routes %s to %s, signal pins on %s, wiring on %s" % (
                    low_layer, high_layer, ",".join(sorted(pin_layers)), ",".join(sorted(routed_layers)) or "none yet"))

    print("%d failed" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
