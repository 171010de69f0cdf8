#!/usr/bin/env python3
"""Hold a placed or routed level and its flow settings to the floorplan and scan targets."""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts/signoff_checks"))
import layout

SPINE_EDGE_TOLERANCE_UM = 1.0
# The top's routing tracks on Metal1 to Metal5, which the partition's pins must land on
TRACK_Y_UM = 0.42
SITE_UM = 0.48
ROW_UM = 3.78
ASPECT = (2.15, 2.35)
# The clock tree and its repairs add about two points between placement and routing
UTILIZATION_WINDOW = {"placed": (48.0, 52.0), "routed": (50.0, 54.0)}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TOP_LAYERS = SIGNAL_LAYERS + ["TopMetal1"]
# Buffers and the delay cells of hold repair, which the chains pass through after the tree
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
# Repairs also carry a chain through pairs of inverters
INVERTER = re.compile(r"sg13g2_inv_\d+$")

# The square derivative (Architecture, Square derivative, Outline and Macros)
SLOT_UM = 3100.0
SQUARE_PARTITION_CORE = (2678, 347)
SQUARE_TOP_DIE = (3099.84, 3099.6)
SQUARE_STRIP_ROWS = 110
SQUARE_ESCAPE_UM = 30.0
CHANNEL_UM = 40.0
PARTITION_ORIENTS = {"u_dish0": "N", "u_dish1": "FN", "u_dish2": "FS", "u_dish3": "S"}
ROTATED = ("E", "W", "FE", "FW")
BUFFER_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"
TABLE_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
PILOT_MACRO = "RM_IHPSG13_1P_256x32_c2_bm_bist"
LEVELS = ("dbf_dish", "dbf_dish_sq", "lychee_dbf_sq")
SETTINGS = ("DIE_AREA", "CORE_AREA", "UTILIZATION_TARGET", "MACRO_HALO_X", "MACRO_HALO_Y", "SCAN_CHAIN_CLOCKS",
            "PARTITION_SCAN_CHAIN_CLOCKS", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")


def read_config(path):
    """The flow settings as make reads them, includes and computed values too."""
    settings, status, errors = layout.flow_settings(path, SETTINGS)
    if status != 0 or "DIE_AREA" not in settings or "CORE_AREA" not in settings:
        sys.exit("make can't read the outline from %s: %s" % (path, errors[-400:]))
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


class Layout:
    """One level's DEF with its cell sizes and flow settings."""

    def __init__(self, args):
        self.level = args.level
        self.stage = args.stage
        self.settings = read_config(args.config)
        self.sizes = read_sizes(args.lef)
        self.die, self.components, self.pins, self.nets, self.routed_layers = read_def(args.def_file)
        missing = sorted({c["master"] for c in self.components.values()} - set(self.sizes))
        if missing:
            sys.exit("no LEF size for %s" % ", ".join(missing))
        self.core = [float(v) for v in self.settings["CORE_AREA"].split()]
        self.blocks = {n: c for n, c in self.components.items() if self.sizes[c["master"]][2] == "BLOCK"}
        self.macros = {n: c for n, c in self.blocks.items() if c["master"].startswith("RM_")}
        self.halo = (float(self.settings["MACRO_HALO_X"]), float(self.settings["MACRO_HALO_Y"]))

    def box(self, component):
        width, height = self.sizes[component["master"]][:2]
        if component["orient"] in ROTATED:
            width, height = height, width
        return component["x"], component["y"], component["x"] + width, component["y"] + height

    def signal_pins(self):
        return {n: p for n, p in self.pins.items() if n not in ("VDD", "VSS")}


def on_grid(length, pitch):
    return abs(length / pitch - round(length / pitch)) < 1e-6


def check_outline(layout, check):
    """Outline on the site and row grid, at the planned shape"""
    die, core = layout.die, layout.core
    planned_die = [float(v) for v in layout.settings["DIE_AREA"].split()]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    check.judge(all(abs(a - b) < 0.005 for a, b in zip(die, planned_die)), "outline",
                "die %.2f by %.2f um, flow settings %.2f by %.2f" % (
                    die_width, die_height, planned_die[2] - planned_die[0], planned_die[3] - planned_die[1]))
    grid = (all(on_grid(v, SITE_UM) for v in (die_width, core[0], core_width))
            and all(on_grid(v, ROW_UM) for v in (die_height, core[1], core_height)))
    sites, rows = round(core_width / SITE_UM), round(core_height / ROW_UM)
    if layout.level == "dbf_dish":
        check.judge(grid and ASPECT[0] <= core_width / core_height <= ASPECT[1], "shape",
                    "core %d sites by %d rows, %.2f to 1, planned %.2f to %.2f" % (
                        sites, rows, core_width / core_height, *ASPECT))
    elif layout.level == "dbf_dish_sq":
        check.judge(grid and (sites, rows) == SQUARE_PARTITION_CORE, "shape",
                    "core %d sites by %d rows, planned %d by %d" % (sites, rows, *SQUARE_PARTITION_CORE))
    else:
        check.judge(grid and all(abs(a - b) < 0.005 for a, b in zip((die_width, die_height), SQUARE_TOP_DIE)), "shape",
                    "die %.2f by %.2f um on the site and row grid, planned %.2f by %.2f" % (
                        die_width, die_height, *SQUARE_TOP_DIE))
        check.judge(die_width <= SLOT_UM and die_height <= SLOT_UM, "slot",
                    "die %.2f by %.2f um, slot at most %.0f by %.0f" % (die_width, die_height, SLOT_UM, SLOT_UM))


def check_utilization(layout, check):
    """Partition utilization within the stage's window; the top's own is reported"""
    core = layout.core
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    block_area = sum(layout.sizes[c["master"]][0] * layout.sizes[c["master"]][1] for c in layout.blocks.values())
    cell_area = sum(layout.sizes[c["master"]][0] * layout.sizes[c["master"]][1] for n, c in layout.components.items()
                    if n not in layout.blocks and not re.search(r"_(fill|decap)_", c["master"]))
    utilization = 100.0 * cell_area / (core_area - block_area)
    if layout.level == "lychee_dbf_sq":
        check.judge(True, "utilization", "%.1f%% of the core less partitions and macros (the top has no bound)"
                    % utilization)
        return
    low, high = UTILIZATION_WINDOW[layout.stage]
    target = layout.settings.get("UTILIZATION_TARGET", "none")
    check.judge(target != "none" and float(target) == 52.0, "target", "flow aims at %s%%" % target)
    check.judge(low <= utilization <= high, "utilization",
                "%.1f%% of the core less macros, %s window %.0f to %.0f%%" % (utilization, layout.stage, low, high))


def check_released_macros(layout, check):
    """Buffers along the north edge facing down, the table along the south edge flipped"""
    core, macros = layout.core, layout.macros
    buffers = sorted((n for n, c in macros.items() if c["master"] == BUFFER_MACRO), key=lambda n: macros[n]["x"])
    tables = [n for n, c in macros.items() if c["master"] == TABLE_MACRO]
    check.judge(len(buffers) == 2 and len(tables) == 1, "macros", "%d buffers, %d tables" % (len(buffers), len(tables)))
    for name in buffers:
        top = layout.box(macros[name])[3]
        check.judge(macros[name]["orient"] == "N" and abs(top - core[3]) < 1.0, "buffer",
                    "%s %s, top edge %.2f against core top %.2f" % (name, macros[name]["orient"], top, core[3]))
    if len(buffers) == 2:
        left, right = layout.box(macros[buffers[0]]), layout.box(macros[buffers[1]])
        check.judge(left[1] == right[1] and left[2] <= right[0], "side by side",
                    "gap %.2f um at y %.2f" % (right[0] - left[2], left[1]))
    for name in tables:
        bottom = layout.box(macros[name])[1]
        check.judge(macros[name]["orient"] == "FS" and abs(bottom - core[1]) < 1.0, "table",
                    "%s %s, bottom edge %.2f against core bottom %.2f" % (name, macros[name]["orient"], bottom, core[1]))


def check_rotation(layout, check):
    """No macro turned, since a turned macro's Metal2 pins would run across their direction"""
    turned = sorted(n for n, c in layout.blocks.items() if c["orient"] in ROTATED)
    check.judge(not turned, "orientation", "%d macros and partitions, %d turned%s" % (
        len(layout.blocks), len(turned), (": " + ", ".join(turned)) if turned else ""))


def stacked_pair(layout, check, master, label):
    """Two macros one above the other, the lower flipped, pins facing across their channel"""
    names = sorted((n for n, c in layout.macros.items() if c["master"] == master), key=lambda n: layout.macros[n]["y"])
    if len(names) != 2:
        check.judge(False, label, "%d macros of %s, planned 2" % (len(names), master))
        return None
    lower, upper = (layout.box(layout.macros[n]) for n in names)
    orients = [layout.macros[n]["orient"] for n in names]
    overlap = min(lower[2], upper[2]) - max(lower[0], upper[0])
    channel = upper[1] - lower[3]
    check.judge(orients == ["FS", "N"] and overlap > 0.5 * (lower[2] - lower[0]) and channel > 2 * layout.halo[1], label,
                "%s %s under %s %s, channel %.2f um across, %.2f um deep" % (
                    names[0], orients[0], names[1], orients[1], channel, overlap))
    return names, lower, upper


def check_square_partition_macros(layout, check):
    """Buffers stacked at the north-west, the table along the south edge flipped"""
    core, macros = layout.core, layout.macros
    tables = [n for n, c in macros.items() if c["master"] == TABLE_MACRO]
    pair = stacked_pair(layout, check, BUFFER_MACRO, "buffers")
    if pair:
        names, lower, upper = pair
        check.judge(abs(upper[3] - core[3]) < 1.0 and abs(min(lower[0], upper[0]) - core[0]) < layout.halo[0] + 1.0,
                    "buffer corner", "upper top edge %.2f against core top %.2f, west edge %.2f against core %.2f" % (
                        upper[3], core[3], min(lower[0], upper[0]), core[0]))
    check.judge(len(tables) == 1, "tables", "%d tables" % len(tables))
    for name in tables:
        bottom = layout.box(macros[name])[1]
        check.judge(macros[name]["orient"] == "FS" and abs(bottom - core[1]) < 1.0, "table",
                    "%s %s, bottom edge %.2f against core bottom %.2f" % (name, macros[name]["orient"], bottom, core[1]))


def check_square_top_macros(layout, check):
    """Partitions two rows of two about the spine over the strip, beam buffers stacked at the
    east end of the strip, pilot stores in the spine's north half"""
    core = layout.core
    partitions = {n: c for n, c in layout.blocks.items() if c["master"] == "dbf_dish_sq"}
    orients = {n: c["orient"] for n, c in partitions.items()}
    check.judge(orients == PARTITION_ORIENTS, "partitions", "%s, planned %s" % (
        ", ".join("%s %s" % item for item in sorted(orients.items())) or "none",
        ", ".join("%s %s" % item for item in sorted(PARTITION_ORIENTS.items()))))
    if set(partitions) != set(PARTITION_ORIENTS):
        return
    box = {n: layout.box(c) for n, c in partitions.items()}
    spine = (box["u_dish0"][2], box["u_dish1"][0])
    rows = [(box["u_dish0"][3], box["u_dish2"][1]), (box["u_dish1"][3], box["u_dish3"][1])]
    strip_top = min(b[1] for b in box.values())
    strip_rows = (strip_top - core[1]) / ROW_UM
    for (low, high), pair in zip(rows, ("u_dish0 and u_dish2", "u_dish1 and u_dish3")):
        check.judge(0 < high - low <= CHANNEL_UM, "channel", "%s, across: %.2f um, at most %.0f um" % (
            pair, high - low, CHANNEL_UM))
    check.judge(abs(strip_rows - round(strip_rows)) < 1e-6 and round(strip_rows) == SQUARE_STRIP_ROWS, "strip",
                "%.2f um, %.2f rows, planned %d" % (strip_top - core[1], strip_rows, SQUARE_STRIP_ROWS))
    check.judge(spine[1] > spine[0], "spine", "%.2f um between the partition columns" % (spine[1] - spine[0]))

    pair = stacked_pair(layout, check, BUFFER_MACRO, "beam buffers")
    if pair:
        names, lower, upper = pair
        check.judge(upper[3] <= strip_top and max(lower[2], upper[2]) > spine[1]
                    and abs(max(lower[2], upper[2]) - core[2]) < layout.halo[0] + 1.0, "beam corner",
                    "east edge %.2f against core %.2f, top %.2f under the strip's top %.2f" % (
                        max(lower[2], upper[2]), core[2], upper[3], strip_top))
        check.judge(lower[1] - core[1] >= SQUARE_ESCAPE_UM - ROW_UM, "escape",
                    "%.2f um under the lower beam buffer for the last south pins, planned about %.0f" % (
                        lower[1] - core[1], SQUARE_ESCAPE_UM))
    pilots = [n for n, c in layout.macros.items() if c["master"] == PILOT_MACRO]
    middle = (layout.die[1] + layout.die[3]) / 2
    inside = [n for n in pilots if layout.box(layout.macros[n])[0] >= spine[0] and layout.box(layout.macros[n])[2]
              <= spine[1] and layout.box(layout.macros[n])[1] >= middle]
    check.judge(len(pilots) == 2 and inside == pilots, "pilot stores", "%d of %d in the spine's north half" % (
        len(inside), len(pilots)))


def check_keep_outs(layout, check):
    """No cell within a macro's halo"""
    halo_x, halo_y = layout.halo
    intruders = []
    for name, component in layout.components.items():
        if name in layout.blocks:
            continue
        x0, y0, x1, y1 = layout.box(component)
        for macro in layout.macros.values():
            m0, n0, m1, n1 = layout.box(macro)
            if x0 < m1 + halo_x and x1 > m0 - halo_x and y0 < n1 + halo_y and y1 > n0 - halo_y:
                intruders.append(name)
                break
    check.judge(not intruders, "keep-out", "%d cells within %.0f by %.0f um of a macro%s" % (
        len(intruders), halo_x, halo_y, (": " + ", ".join(intruders[:3])) if intruders else ""))


def check_partition_pins(layout, check):
    """Pins on the spine-side (east) edge, on the top's tracks, in the north half next to the
    interface corner, with clk_dsp nearest the corner and the input bus south of the others"""
    die, pins = layout.die, layout.pins
    unplaced = [n for n, p in pins.items() if p is None and n not in ("VDD", "VSS")]
    off_edge = [n for n, p in pins.items() if p and n not in ("VDD", "VSS") and p["x"] < die[2] - SPINE_EDGE_TOLERANCE_UM]
    check.judge(not unplaced and not off_edge, "pin side", "%d signal pins, %d off the east edge, %d unplaced%s" % (
        len([n for n in pins if n not in ("VDD", "VSS")]), len(off_edge), len(unplaced),
        (": " + ", ".join((off_edge + unplaced)[:3])) if off_edge or unplaced else ""))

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


def check_top_pins(layout, check):
    """Each pin on its edge in the packet neighbor's order, as the released pin order lists
    them: south and north from west to east, west from north to south. The west pins stay
    within the strip and the north pins over the spine."""
    die = layout.die
    order = {"south": [], "north": [], "west": []}
    for line in open(ROOT / "flow/lychee_dbf/pin_order.txt"):
        if line.strip() and not line.startswith("#"):
            edge, name = line.split()
            order[edge].append(name)
    pins = layout.signal_pins()
    listed = {name for names in order.values() for name in names}
    unlisted = sorted(set(pins) - listed)
    missing = sorted(listed - set(pins))
    unplaced = sorted(n for n, p in pins.items() if p is None)
    check.judge(not unlisted and not missing and not unplaced, "pins", "%d signal pins, %d listed, %d unlisted, "
                "%d missing, %d unplaced%s" % (len(pins), len(listed), len(unlisted), len(missing), len(unplaced),
                                              (": " + ", ".join((unlisted + missing + unplaced)[:3]))
                                              if unlisted or missing or unplaced else ""))
    sides = {"south": lambda p: p["y"] <= die[1] + SPINE_EDGE_TOLERANCE_UM,
             "north": lambda p: p["y"] >= die[3] - SPINE_EDGE_TOLERANCE_UM,
             "west": lambda p: p["x"] <= die[0] + SPINE_EDGE_TOLERANCE_UM}
    positions = {"south": lambda p: p["x"], "north": lambda p: p["x"], "west": lambda p: -p["y"]}
    partitions = [layout.box(c) for c in layout.blocks.values() if c["master"] == "dbf_dish_sq"]
    strip_top = min((b[1] for b in partitions), default=die[3])
    spine = (max((b[2] for b in partitions if b[2] < (die[0] + die[2]) / 2), default=die[0]),
             min((b[0] for b in partitions if b[0] > (die[0] + die[2]) / 2), default=die[2]))
    for edge, names in order.items():
        present = [n for n in names if pins.get(n)]
        off = [n for n in present if not sides[edge](pins[n])]
        places = [positions[edge](pins[n]) for n in present]
        ordered = all(a < b for a, b in zip(places, places[1:]))
        check.judge(not off and ordered, "%s pins" % edge, "%d pins, %d off the edge, %s%s" % (
            len(present), len(off), "in the listed order" if ordered else "out of the listed order",
            (": " + ", ".join(off[:3])) if off else ""))
    west = [pins[n]["y"] for n in order["west"] if pins.get(n)]
    north = [pins[n]["x"] for n in order["north"] if pins.get(n)]
    check.judge(bool(west) and max(west) <= strip_top, "west strip", "from y %.2f to %.2f um, strip top %.2f" % (
        min(west, default=0.0), max(west, default=0.0), strip_top))
    check.judge(bool(north) and spine[0] <= min(north) and max(north) <= spine[1], "north spine",
                "from x %.2f to %.2f um, spine %.2f to %.2f" % (min(north, default=0.0), max(north, default=0.0), *spine))
    tracks = [n for n, p in pins.items() if p and p["layer"] not in TOP_LAYERS]
    check.judge(not tracks, "pin layers", "%d pins off Metal1 to TopMetal1%s" % (
        len(tracks), (": " + ", ".join(tracks[:3])) if tracks else ""))


def check_chains(layout, check):
    """Each chain from scan_in to scan_out in one clock domain, through the partitions' chains at
    the top, and every scan flop on one"""
    components, nets = layout.components, layout.nets
    loads = {}
    drivers = {}
    net_of = {}
    for net, terms in nets.items():
        for instance, pin in terms:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                continue
            master = components.get(instance, {}).get("master", "")
            if pin in ("Q", "X", "Y", "Q_N", "GCLK") or (master.startswith("RM_") and "DOUT" in pin) \
                    or (instance in layout.blocks and pin.startswith("scan_out")):
                drivers[net] = (instance, pin)
            else:
                loads.setdefault(net, []).append((instance, pin))
    port_net = {pin: net for net, terms in nets.items() for instance, pin in terms if instance == "PIN"}

    def clock_port(instance, pin="CLK"):
        net = net_of.get((instance, pin))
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
    chain_clocks = layout.settings["SCAN_CHAIN_CLOCKS"].split()
    partition_clocks = layout.settings.get("PARTITION_SCAN_CHAIN_CLOCKS", "").split()
    on_chains = set()
    segments = set()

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
                elif instance in layout.blocks and pin.startswith("scan_in[") and not inverted:
                    scan_inputs.append((instance, pin))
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
            if isinstance(nexts[0], tuple):
                instance, pin = nexts[0]
                net = net_of.get((instance, pin.replace("scan_in", "scan_out")))
            else:
                net = net_of.get((nexts[0], "Q"))
        closed = net is not None
        own = [m for m in members if not isinstance(m, tuple)]
        parts = [m for m in members if isinstance(m, tuple)]
        domains = {clock_port(m) or "?" for m in own}
        for instance, pin in parts:
            inner = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner_clock = partition_clocks[inner] if inner < len(partition_clocks) else "?"
            domains.add(clock_port(instance, inner_clock) or "?")
            segments.add((instance, inner))
        domains = sorted(domains)
        on_chains.update(own)
        last = own[-1] if own else ""
        detail = "%d flops%s, %s, domain %s (planned %s), last %s" % (
            len(own), (" and %d partition chains" % len(parts)) if layout.level == "lychee_dbf_sq" else "",
            "scan_in to scan_out" if closed else "open", ",".join(domains), clock, last)
        check.judge(closed and members and domains == [clock] and "stage1" not in last, "chain %d" % index, detail)
    check.judge(on_chains == flops, "chained", "%d of %d scan flops on a chain" % (len(on_chains & flops), len(flops)))
    if layout.level == "lychee_dbf_sq":
        planned = {(n, k) for n, c in layout.blocks.items() if c["master"] == "dbf_dish_sq"
                   for k in range(len(partition_clocks))}
        check.judge(bool(planned) and segments == planned, "partition chains", "%d of %d partition chains on a top chain"
                    % (len(segments & planned), len(planned)))


def check_layers(layout, check):
    """Routing layers of the level"""
    settings, pins, routed_layers = layout.settings, layout.pins, layout.routed_layers
    allowed = TOP_LAYERS if layout.level == "lychee_dbf_sq" else SIGNAL_LAYERS
    highest = "TopMetal1" if layout.level == "lychee_dbf_sq" else "Metal5"
    low_layer, high_layer = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    outside = sorted(layer for layer in routed_layers if layer not in allowed)
    pin_layers = {p["layer"] for n, p in pins.items() if p and n not in ("VDD", "VSS")}
    check.judge(low_layer in SIGNAL_LAYERS[:2] and high_layer == highest and not outside
                and pin_layers <= set(allowed), "layers",
                "flow routes %s to %s, signal pins on %s, wiring on %s" % (
                    low_layer, high_layer, ",".join(sorted(pin_layers)), ",".join(sorted(routed_layers)) or "none yet"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", choices=sorted(UTILIZATION_WINDOW), default="placed")
    parser.add_argument("--level", choices=LEVELS, default="dbf_dish")
    args = parser.parse_args()

    layout = Layout(args)
    check = Check()
    check_outline(layout, check)
    check_utilization(layout, check)
    if args.level == "dbf_dish":
        check_released_macros(layout, check)
    else:
        check_rotation(layout, check)
        if args.level == "dbf_dish_sq":
            check_square_partition_macros(layout, check)
        else:
            check_square_top_macros(layout, check)
    check_keep_outs(layout, check)
    if args.level == "lychee_dbf_sq":
        check_top_pins(layout, check)
    else:
        check_partition_pins(layout, check)
    check_chains(layout, check)
    check_layers(layout, check)

    print("%d failed" % check.failures)
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
