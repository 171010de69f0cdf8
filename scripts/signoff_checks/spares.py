#!/usr/bin/env python3
"""Spare-cell clusters of one level, at every stage database from placement to the last one asked for."""

import argparse
import array
import collections
import math
import os
import pathlib
import re
import sys

import layout

STAGES = ("3_3_place_gp", "3_4_place_resized", "3_5_place_dp", "3_place", "4_1_cts", "4_cts", "5_1_grt",
          "5_2_route", "5_3_fillcell", "5_route", "6_1_fill", "6_final")
LAST_STAGE = {"placed": "3_place", "cts": "4_cts", "all": "6_final"}
FIRST_TREE_STAGE = STAGES.index("4_1_cts")
FIRST_LEGAL_STAGE = STAGES.index("3_5_place_dp")

# Distances in um
REACH = 200.0
BESIDE = 20.0
ROW = 3.78
# Grid of the reach around macros: about this many points over the core, no finer than the step
GRID_POINTS = 600000
GRID_STEP = 2.0

LEAF_SINKS = 8
EXAMPLES = 4

CLOCKS = ("clk_dsp", "clk_pkt", "hclk")
SCAN_ENABLE = "scan_en"
REVISION_BITS = {"dbf_dish": 0, "lychee_dbf": 8, "dbf_dish_sq": 0, "lychee_dbf_sq": 8}

# Kind and master of each cluster member
MEMBERS = {
    "nand2_0": ("nand2", r"sg13g2_nand2_\d+"),
    "nand2_1": ("nand2", r"sg13g2_nand2_\d+"),
    "nor2_0": ("nor2", r"sg13g2_nor2_\d+"),
    "nor2_1": ("nor2", r"sg13g2_nor2_\d+"),
    "inv_0": ("inv", r"sg13g2_inv_\d+"),
    "inv_1": ("inv", r"sg13g2_inv_\d+"),
    "and2": ("and2", r"sg13g2_and2_\d+"),
    "or2": ("or2", r"sg13g2_or2_\d+"),
    "a21oi": ("a21oi", r"sg13g2_a21oi_\d+"),
    "o21ai": ("o21ai", r"sg13g2_o21ai_\d+"),
    "mux2": ("mux2", r"sg13g2_mux2_\d+"),
    "xor2": ("xor2", r"sg13g2_xor2_\d+"),
    "xnor2": ("xnor2", r"sg13g2_xnor2_\d+"),
    "buf": ("buf", r"sg13g2_buf_4"),
    "diode_0": ("diode", r"sg13g2_antennanp"),
    "diode_1": ("diode", r"sg13g2_antennanp"),
    "flop": ("flop", r"sg13g2_sdfrbpq?_\d+"),
    "tiehi": ("tiehi", r"sg13g2_tiehi"),
    "tielo": ("tielo", r"sg13g2_tielo"),
}
GATES = ("nand2", "nor2", "inv", "and2", "or2", "a21oi", "o21ai", "mux2", "xor2", "xnor2", "buf")
KINDS = GATES + ("diode", "flop", "tiehi", "tielo", "revision")
CLUSTER_NAME = re.compile(r"spare_(\d+)_(" + "|".join(MEMBERS) + r")$")
REVISION_NAME = re.compile(r"spare_revision_(\d+)$")
TIE = re.compile(r"sg13g2_tie(hi|lo)$")
TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d|slgcp|lgcp)_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLACED = ("PLACED", "FIRM", "LOCKED", "FIXED", "COVER")


class Terminal:
    """A net's end: a port, or a pin of a cell."""

    def __init__(self, text):
        if text.startswith("port:"):
            self.port, self.inst, self.pin, self.master = text[5:], None, None, None
        else:
            place, self.master = text.rsplit(":", 1)
            self.inst, self.pin = place.rsplit("/", 1)
            self.port = None

    def __str__(self):
        return f"port {self.port}" if self.port else f"{self.inst}/{self.pin} ({self.master})"


class Stage:
    """Records of one stage database, as spares.tcl prints them."""

    def __init__(self, name, text, report):
        self.name = name
        self.cells = []
        self.spares = {}
        self.pins = collections.defaultdict(dict)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.scan_sources = {}
        self.scan_sinks = collections.defaultdict(list)
        self.roots = {}
        self.revision_ties = []
        self.core = None
        self.blocks = []
        dbu = None
        for line in text.splitlines():
            fields = line.split()
            tag = fields[0] if fields else ""
            if tag == "DBU":
                dbu = float(fields[1])
            elif tag == "CORE":
                self.core = tuple(int(value) / dbu for value in fields[1:5])
            elif tag == "BLOCK":
                self.blocks.append((fields[1], fields[2], tuple(int(value) / dbu for value in fields[3:7])))
            elif tag == "CELL":
                self.cells.append((fields[1], fields[3], int(fields[4]) / dbu, int(fields[5]) / dbu))
            elif tag == "SPARE":
                name, master, status, dont_touch = fields[1:5]
                box = [int(value) / dbu for value in fields[5:9]]
                self.spares[name] = {"master": master, "status": status, "dont_touch": dont_touch == "1", "box": box}
            elif tag == "PIN":
                self.pins[fields[1]][fields[2]] = (fields[3], None if fields[4] == "-" else fields[4])
            elif tag in ("DRIVER", "LOAD"):
                (self.drivers if tag == "DRIVER" else self.loads)[fields[1]].append(Terminal(fields[2]))
            elif tag == "SCAN_SOURCE":
                self.scan_sources[fields[1]] = None if fields[2] == "none" else Terminal(fields[2])
            elif tag == "SCAN_SINK":
                self.scan_sinks[fields[1]].append(Terminal(fields[2]))
            elif tag == "ROOT":
                self.roots[fields[1]] = fields[2]
            elif tag == "REVISION_TIE":
                self.revision_ties.append((fields[1], fields[2], int(fields[3]) / dbu, int(fields[4]) / dbu))
            elif tag == "ERROR":
                report.miss(f"{name}: {line}")
        self.clusters = collections.defaultdict(dict)
        self.revision = {}
        self.unknown = []
        for spare in self.spares:
            member = CLUSTER_NAME.match(spare)
            revision = REVISION_NAME.match(spare)
            if member:
                self.clusters[int(member.group(1))][member.group(2)] = spare
            elif revision:
                self.revision[int(revision.group(1))] = spare
            else:
                self.unknown.append(spare)

    def kind(self, spare):
        member = CLUSTER_NAME.match(spare)
        return MEMBERS[member.group(2)][0] if member else "revision"

    def counts(self):
        counts = collections.Counter(self.kind(spare) for spare in self.spares if spare not in self.unknown)
        return [counts[kind] for kind in KINDS]

    def centre(self, spare):
        x0, y0, x1, y1 = self.spares[spare]["box"]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def tie_driven(self, net, tie=None):
        drivers = self.drivers.get(net, []) if net else []
        if len(drivers) != 1 or not drivers[0].master or not TIE.match(drivers[0].master):
            return False
        return tie is None or drivers[0].master == f"sg13g2_{tie}"


class Findings:
    """Misses of one stage by rule, each listed with a few examples."""

    def __init__(self):
        self.rules = collections.OrderedDict()

    def add(self, rule, example):
        self.rules.setdefault(rule, []).append(example)

    def report(self, report, stage, passed):
        for rule, examples in self.rules.items():
            shown = ", ".join(examples[:EXAMPLES]) + (", ..." if len(examples) > EXAMPLES else "")
            report.miss(f"{stage}: {rule}: {len(examples)} ({shown})")
        if not self.rules:
            report.line(f"ok   {stage}: {passed}")


def check_names(stage, level, findings):
    for spare in stage.unknown:
        findings.add("spare named outside the cluster and revision scheme", spare)
    for index, members in sorted(stage.clusters.items()):
        for member in MEMBERS:
            if member not in members:
                findings.add("cluster member missing", f"spare_{index}_{member}")
    indexes = sorted(stage.clusters)
    if not indexes:
        findings.add("no spare clusters", stage.name)
    for index in range(indexes[-1] + 1 if indexes else 0):
        if index not in stage.clusters:
            findings.add("cluster number missing from the sequence", f"spare_{index}_*")
    for spare, record in stage.spares.items():
        member = CLUSTER_NAME.match(spare)
        pattern = MEMBERS[member.group(2)][1] if member else TIE.pattern
        if spare not in stage.unknown and not re.fullmatch(pattern, record["master"]):
            findings.add("spare of the wrong cell", f"{spare} is {record['master']}")
    for bit in range(REVISION_BITS[level]):
        if bit not in stage.revision:
            findings.add("revision spare tie missing", f"spare_revision_{bit}")
    for bit in stage.revision:
        if bit >= REVISION_BITS[level]:
            findings.add("revision spare tie beyond the field", f"spare_revision_{bit}")


def cluster_centres(stage):
    centres = []
    for index, members in sorted(stage.clusters.items()):
        boxes = [stage.spares[spare]["box"] for spare in members.values()]
        centres.append(((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
                        (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2))
    return centres


def obstacles(stage, halo):
    """Macros with their keep-out halos, and partitions, which no spare net crosses."""
    boxes = []
    for _, master, (x0, y0, x1, y1) in stage.blocks:
        if master.startswith("RM_"):
            boxes.append((x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1]))
        else:
            boxes.append((x0, y0, x1, y1))
    return boxes


class Grid:
    """Rectilinear distance to the nearest cluster along paths that cross no obstacle, on
    a square grid over the core; a point inside an obstacle starts from the nearest free one."""

    def __init__(self, core, boxes, sources):
        x0, y0, x1, y1 = core
        self.step = max(GRID_STEP, round(math.sqrt((x1 - x0) * (y1 - y0) / GRID_POINTS), 1))
        self.origin = (x0, y0)
        self.nx = max(1, int(math.ceil((x1 - x0) / self.step)))
        self.ny = max(1, int(math.ceil((y1 - y0) / self.step)))
        self.blocked = bytearray(self.nx * self.ny)
        for bx0, by0, bx1, by1 in boxes:
            i0 = max(0, int(math.ceil((bx0 - x0) / self.step - 0.5)))
            i1 = min(self.nx - 1, int(math.floor((bx1 - x0) / self.step - 0.5)))
            j0 = max(0, int(math.ceil((by0 - y0) / self.step - 0.5)))
            j1 = min(self.ny - 1, int(math.floor((by1 - y0) / self.step - 0.5)))
            if i1 < i0:
                continue
            for j in range(j0, j1 + 1):
                self.blocked[j * self.nx + i0:j * self.nx + i1 + 1] = b"\x01" * (i1 - i0 + 1)
        self.steps = array.array("i", [-1]) * (self.nx * self.ny)
        front = collections.deque()
        for x, y in sources:
            node, _ = self.free_node(x, y)
            if node is not None and self.steps[node] < 0:
                self.steps[node] = 0
                front.append(node)
        nx, steps, blocked = self.nx, self.steps, self.blocked
        while front:
            node = front.popleft()
            following = steps[node] + 1
            i = node % nx
            for neighbour in ((node - 1) if i > 0 else -1, (node + 1) if i < nx - 1 else -1, node - nx, node + nx):
                if 0 <= neighbour < len(steps) and steps[neighbour] < 0 and not blocked[neighbour]:
                    steps[neighbour] = following
                    front.append(neighbour)

    def node_centre(self, node):
        return (self.origin[0] + (node % self.nx + 0.5) * self.step, self.origin[1] + (node // self.nx + 0.5) * self.step)

    def free_node(self, x, y, rings=64):
        """The nearest unblocked grid point to (x, y) and the rectilinear distance to it."""
        i = min(self.nx - 1, max(0, int((x - self.origin[0]) / self.step)))
        j = min(self.ny - 1, max(0, int((y - self.origin[1]) / self.step)))
        best = None
        for ring in range(rings + 1):
            for dj in range(-ring, ring + 1):
                for di in ((-ring + abs(dj), ring - abs(dj)) if ring > abs(dj) else (0,)):
                    a, b = i + di, j + dj
                    if 0 <= a < self.nx and 0 <= b < self.ny and not self.blocked[b * self.nx + a]:
                        cx, cy = self.node_centre(b * self.nx + a)
                        distance = abs(cx - x) + abs(cy - y)
                        if best is None or distance < best[1]:
                            best = (b * self.nx + a, distance)
            if best is not None and best[1] <= (ring + 1) * self.step:
                return best
        return best if best is not None else (None, None)

    def distance(self, x, y):
        node, offset = self.free_node(x, y)
        if node is None or self.steps[node] < 0:
            return None
        return self.steps[node] * self.step + offset


GRIDS = {}


def check_reach(stage, findings, legal, halo):
    """Worst distance from a cell centre to the nearest cluster centre. Before legalization
    a cell may still stand over a macro or partition, so only a legal placement is held to
    the limit, and measured along paths around the macros (with their halos) and
    partitions; before it, the Manhattan distance is reported."""
    for spare, record in stage.spares.items():
        if record["status"] not in PLACED:
            findings.add("spare not placed", f"{spare} {record['status']}")
    centres = cluster_centres(stage)
    if not centres:
        return None
    if not stage.cells:
        findings.add("no standard cells read", stage.name)
        return None
    grid = None
    if legal:
        if stage.core is None:
            findings.add("no core area read", stage.name)
            return None
        for index, (cx, cy) in zip(sorted(stage.clusters), centres):
            for name, _, (x0, y0, x1, y1) in stage.blocks:
                if x0 < cx < x1 and y0 < cy < y1:
                    findings.add("cluster centre over a macro or partition, its members torn apart",
                                 f"spare_{index}_* at ({cx:.1f}, {cy:.1f}) over {name}")
        boxes = obstacles(stage, halo)
        key = (stage.core, tuple(boxes), tuple(centres))
        if key not in GRIDS:
            GRIDS[key] = Grid(stage.core, boxes, centres)
        grid = GRIDS[key]
    measured = []
    for name, status, x, y in stage.cells:
        if status not in PLACED:
            findings.add("cell not placed", name)
            continue
        manhattan = min(abs(x - cx) + abs(y - cy) for cx, cy in centres)
        distance = manhattan
        if grid is not None:
            distance = grid.distance(x, y)
            if distance is None:
                findings.add("cell with no path to a cluster around the macros", f"{name} at ({x:.1f}, {y:.1f})")
                continue
        measured.append([max(distance, manhattan), manhattan, name, x, y])

    # The grid reads up to about two steps long, so the far end of the list is measured again
    # exactly where a straight staircase to a cluster passes no obstacle
    if grid is not None and measured:
        boxes = obstacles(stage, halo)
        far = max(entry[0] for entry in measured) - 3 * grid.step
        for entry in measured:
            if entry[0] < min(far, REACH - 3 * grid.step):
                continue
            _, manhattan, _, x, y = entry
            clear = [abs(x - cx) + abs(y - cy) for cx, cy in centres
                     if not any(min(x, cx) < b[2] and max(x, cx) > b[0] and min(y, cy) < b[3] and max(y, cy) > b[1]
                                for b in boxes)]
            if clear:
                entry[0] = max(manhattan, min(entry[0], min(clear)))

    worst = (-1.0, None, None, None)
    for distance, manhattan, name, x, y in measured:
        if distance > REACH and legal:
            rule = (f"cell farther than {REACH:.0f} um from a cluster around the macros" if manhattan > REACH else
                    f"cell farther than {REACH:.0f} um from a cluster around the macros, within it Manhattan")
            findings.add(rule, f"{name} at ({x:.1f}, {y:.1f}) {distance:.1f} um around, {manhattan:.1f} um Manhattan")
        if distance > worst[0]:
            worst = (distance, name, x, y)
    return worst + ((grid.step if grid else None),)


def channels(stage, halo):
    """Channels between two macros that face each other with nothing between them, deeper
    than they are wide, and wide enough for a row beside the halos: (names, axis, start,
    end, box), the axis along the depth"""
    macros = [(name, box) for name, master, box in stage.blocks if master.startswith("RM_")]
    found = []
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            (a_name, a), (b_name, b) = macros[first], macros[second]
            for axis, across in ((0, 1), (1, 0)):
                start, end = max(a[axis], b[axis]), min(a[axis + 2], b[axis + 2])
                low, high = (a, b) if a[across + 2] <= b[across] else (b, a)
                gap = high[across] - low[across + 2]
                if end <= start or gap <= 0 or gap - 2 * halo[across] < ROW or end - start <= gap:
                    continue
                box = [0.0] * 4
                box[axis], box[axis + 2] = start, end
                box[across], box[across + 2] = low[across + 2], high[across]
                between = [name for name, other in macros if name not in (a_name, b_name)
                           and other[0] < box[2] and other[2] > box[0] and other[1] < box[3] and other[3] > box[1]]
                if not between:
                    found.append((f"{a_name} and {b_name}", "xy"[axis], start, end, tuple(box)))
    return found


def check_channels(stage, findings, halo):
    """Clusters of its own in each macro channel, one in every stretch of REACH along its depth"""
    results = []
    centres = cluster_centres(stage)
    for names, axis, start, end, box in channels(stage, halo):
        index = "xy".index(axis)
        inside = sorted(centre[index] for centre in centres
                        if box[0] <= centre[0] <= box[2] and box[1] <= centre[1] <= box[3])
        points = [start] + inside + [end]
        widest = max(later - earlier for earlier, later in zip(points, points[1:]))
        results.append((names, len(inside), end - start, widest))
        if not inside or widest > REACH:
            findings.add(f"macro channel without a cluster in every {REACH:.0f} um of its depth",
                         f"between {names}, {end - start:.1f} um deep along {axis}, {len(inside)} clusters, "
                         f"{widest:.1f} um without one")
    return results


def check_ties(stage, findings, used):
    for spare in stage.spares:
        kind = stage.kind(spare)
        if spare in stage.unknown or spare in used or kind not in GATES + ("diode", "revision"):
            continue
        for pin, (direction, net) in sorted(stage.pins[spare].items()):
            if direction == "input" and not stage.tie_driven(net):
                findings.add("spare input not tied", f"{spare}/{pin} on {net or 'no net'}")
            if direction == "output" and net and stage.loads.get(net):
                findings.add("spare output with a load", f"{spare}/{pin} drives {stage.loads[net][0]}")
        if kind == "diode" and not stage.pins[spare]:
            findings.add("diode without its pin", spare)


def check_dont_touch(stage, findings):
    for spare, record in sorted(stage.spares.items()):
        if spare in stage.unknown:
            continue
        if stage.kind(spare) == "flop":
            if record["dont_touch"]:
                findings.add("spare flop dont_touch", spare)
        elif not record["dont_touch"]:
            findings.add("spare not dont_touch", spare)


def scan_source(terminal):
    """A scan path's start: a flop's Q, a scan input port, or a partition's scan output."""
    if terminal.port:
        return terminal.port.startswith("scan_in")
    if SCAN_FLOP.match(terminal.master):
        return terminal.pin == "Q"
    return not terminal.master.startswith("sg13g2_") and terminal.pin.startswith("scan_out")


def scan_sink(terminal):
    """A scan path's end: a flop's scan-data input, a scan output port, or a partition's scan input."""
    if terminal.port:
        return terminal.port.startswith("scan_out")
    if SCAN_FLOP.match(terminal.master):
        return terminal.pin == "SCD"
    return not terminal.master.startswith("sg13g2_") and terminal.pin.startswith("scan_in")


def check_flops(stage, index, findings, used):
    after_tree = index >= FIRST_TREE_STAGE
    clocks = collections.Counter()
    for spare in sorted(stage.spares):
        if spare in stage.unknown or stage.kind(spare) != "flop":
            continue
        pins = stage.pins[spare]
        net = {pin: pins.get(pin, ("input", None))[1] for pin in ("D", "RESET_B", "SCE", "SCD", "CLK", "Q")}
        if spare not in used and not stage.tie_driven(net["D"], "tielo"):
            findings.add("spare flop D not tied low", f"{spare} on {net['D'] or 'no net'}")
        if spare not in used and not stage.tie_driven(net["RESET_B"], "tiehi"):
            findings.add("spare flop RESET_B not tied high", f"{spare} on {net['RESET_B'] or 'no net'}")
        if stage.roots.get(net["SCE"]) != SCAN_ENABLE:
            findings.add(f"spare flop scan enable not on {SCAN_ENABLE}", f"{spare} on {net['SCE'] or 'no net'}")

        root = stage.roots.get(net["CLK"], "none")
        clocks[root] += 1
        if root not in CLOCKS:
            findings.add("spare flop clock not on a clock", f"{spare} on {net['CLK'] or 'no net'}, from {root}")
        elif after_tree:
            drivers = stage.drivers.get(net["CLK"], [])
            sinks = len(stage.loads.get(net["CLK"], []))
            if len(drivers) != 1 or not drivers[0].master or not TREE_CELL.match(drivers[0].master):
                findings.add("spare flop clock not on a leaf of the tree",
                             f"{spare} on {net['CLK']} from {', '.join(map(str, drivers)) or 'nothing'}")
            elif sinks > LEAF_SINKS:
                findings.add(f"spare flop on a leaf of over {LEAF_SINKS} sinks", f"{spare} on {net['CLK']}, {sinks} sinks")

        source = stage.scan_sources.get(spare)
        if not source or not scan_source(source):
            findings.add("spare flop scan input not on a chain", f"{spare} from {source or 'nothing'}")
        sinks = stage.scan_sinks.get(spare, [])
        if not any(scan_sink(sink) for sink in sinks):
            findings.add("spare flop Q not on a chain", f"{spare} to {', '.join(map(str, sinks[:2])) or 'nothing'}")
    return clocks


def revision_bit(name):
    found = re.search(r"u_metal_revision\D*(\d+)", name)
    return int(found.group(1)) if found else None


def check_revision(stage, findings):
    for bit, spare in sorted(stage.revision.items()):
        partners = [tie for tie in stage.revision_ties if revision_bit(tie[0]) == bit]
        if not partners:
            findings.add("revision spare without its functional tie", spare)
            continue
        x, y = stage.centre(spare)
        name, master, tx, ty = min(partners, key=lambda tie: abs(tie[2] - x) + abs(tie[3] - y))
        if abs(tx - x) + abs(ty - y) > BESIDE:
            findings.add(f"revision spare over {BESIDE:.0f} um from its functional tie",
                         f"{spare} {abs(tx - x) + abs(ty - y):.1f} um from {name}")
        if master == stage.spares[spare]["master"]:
            findings.add("revision spare of the same value as its functional tie", f"{spare} and {name} are {master}")


def read_used(path, report):
    """{spare: (gate, kind)} from a change's list of used spares, one tab-separated line each."""
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        report.miss(f"can't read the list of used spares: {error}")
        report.finish()
    used = {}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields) or not fields[2].startswith("spare_"):
            report.miss(f"{path}, line {number}: unparsed: {line!r}")
            continue
        gate, kind, spare = (field.strip() for field in fields)
        if spare in used:
            report.miss(f"{path}, line {number}: {spare} listed twice")
        used[spare] = (gate, kind)
    return used


def rewired(stage, spare):
    """Whether a spare's function pins have left their ties: a gate input or flop data or
    reset off its tie, or a gate or tie output with a load."""
    pins = stage.pins[spare]
    if stage.kind(spare) == "flop":
        return (not stage.tie_driven(pins.get("D", ("input", None))[1], "tielo")
                or not stage.tie_driven(pins.get("RESET_B", ("input", None))[1], "tiehi"))
    for direction, net in pins.values():
        if direction == "input" and not stage.tie_driven(net):
            return True
        if direction == "output" and net and stage.loads.get(net):
            return True
    return False


def check_used(stage, used, findings):
    for spare in sorted(used):
        if spare not in stage.spares:
            findings.add("listed as used but not in the database", spare)
        elif not rewired(stage, spare):
            findings.add("listed as used but still tied and open", spare)


def connections(stage, spare):
    """A used spare's pins with the net on each, its driver for an input and loads for an output."""
    parts = []
    for pin, (direction, net) in sorted(stage.pins[spare].items()):
        if not net:
            parts.append(f"{pin} open")
        elif direction == "input":
            drivers = stage.drivers.get(net, [])
            parts.append(f"{pin} {net} from {', '.join(map(str, drivers)) or 'nothing'}")
        else:
            loads = stage.loads.get(net, [])
            shown = ", ".join(map(str, loads[:EXAMPLES])) + (", ..." if len(loads) > EXAMPLES else "")
            parts.append(f"{pin} {net} to {len(loads)} loads ({shown or 'none'})")
    return "; ".join(parts)


def report_used(report, stage, used):
    counts = stage.counts()
    used_counts = collections.Counter(stage.kind(spare) for spare in used if spare in stage.spares)
    report.line(f"{'used at ' + stage.name:<27} " + " ".join(f"{used_counts[kind]:>{max(5, len(kind))}}" for kind in KINDS))
    report.line(f"{'left at ' + stage.name:<27} "
                + " ".join(f"{count - used_counts[kind]:>{max(5, len(kind))}}" for kind, count in zip(KINDS, counts)))
    # The cluster ties hold the spare inputs and are no capacity of their own
    capacity = [kind for kind in KINDS if kind not in ("tiehi", "tielo")]
    total = sum(count for kind, count in zip(KINDS, counts) if kind in capacity)
    taken = sum(used_counts[kind] for kind in capacity)
    report.line(f"     {stage.name}: {taken} spares used, {total - taken} left, of {total} (cluster ties not counted)")
    for spare in sorted(used, key=lambda name: (stage.kind(name) if name in stage.spares else "", name)):
        if spare not in stage.spares:
            continue
        gate, kind = used[spare]
        report.line(f"used {spare} ({stage.spares[spare]['master']}) as {kind} {gate}: {connections(stage, spare)}")
    report.line()


def list_channel_clusters(stage, halo, report):
    found = channels(stage, halo)
    if not found:
        report.miss(f"{stage.name}: no macro channel")
        report.finish()
    names, axis, start, end, box = max(found, key=lambda channel: channel[3] - channel[2])
    inside = [index for index, (x, y) in zip(sorted(stage.clusters), cluster_centres(stage))
              if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    report.line(f"{stage.name}: deepest macro channel between {names}, {end - start:.1f} um along {axis}")
    if not inside:
        report.miss(f"{stage.name}: no cluster inside the channel between {names}")
        report.finish()
    print("CHANNEL_CLUSTERS " + " ".join(map(str, inside)))
    return 0


def macro_halo(level, report):
    """The keep-out halo round each macro, from the level's flow settings."""
    config = layout.ROOT / "flow" / level / "config.mk"
    settings, status, errors = layout.flow_settings(config, ("MACRO_HALO_X", "MACRO_HALO_Y"))
    if status != 0 or len(settings) != 2:
        report.miss(f"no MACRO_HALO_X and MACRO_HALO_Y from {config}: {errors[-300:]}")
        report.finish()
    return float(settings["MACRO_HALO_X"]), float(settings["MACRO_HALO_Y"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(REVISION_BITS))
    parser.add_argument("--build", type=pathlib.Path, help="the level's build folder (build/LEVEL)")
    parser.add_argument("--stages", default="all", choices=sorted(LAST_STAGE),
                        help="placed: through 3_place, cts: through 4_cts, all: through 6_final")
    parser.add_argument("--channel-clusters", action="store_true",
                        help="list the clusters inside the deepest macro channel of the last stage, and check nothing")
    parser.add_argument("--used", type=pathlib.Path,
                        help="a change's list of used spares (gate, kind, spare instance, tab-separated)")
    args = parser.parse_args()
    build = (args.build or layout.BUILD / args.level).resolve()
    last = STAGES.index(LAST_STAGE[args.stages])

    report = layout.Report(f"spares {args.level}")
    report.line(f"build {build}, stages {STAGES[0]} to {STAGES[last]}")
    halo = macro_halo(args.level, report)
    tool = os.environ.get("CHECK_LAYOUT_EXE", "")
    if not tool:
        report.miss("no layout tool to read the databases: CHECK_LAYOUT_EXE is not set")
        report.finish()
    used = {}
    if args.used:
        used = read_used(args.used, report)
        report.line(f"used spares as listed in {args.used}: {len(used)}")

    databases = {stage: build / "results" / f"{stage}.odb" for stage in STAGES[:last + 1]}
    if not databases[STAGES[last]].is_file():
        report.miss(f"the last stage asked for is not built: {databases[STAGES[last]]}")
    present = [stage for stage, path in databases.items() if path.is_file()]
    for stage in databases:
        if stage not in present:
            report.line(f"     {stage}: not built")
    if not present:
        report.finish()

    work = layout.WORK / "spares" / re.sub(r"[^A-Za-z0-9_.-]", "_", str(build).strip("/"))
    sessions = {stage: (tool, "spares.tcl", work / f"{stage}.log", {"CHECK_DATABASE": databases[stage]})
                for stage in present}
    outputs = layout.run_all(sessions)
    if layout.failed(report, outputs, sessions):
        report.finish()
    stages = [Stage(name, outputs[name], report) for name in present]

    # Spares exist from the first stage that has any, and each later stage keeps the same counts
    first = next((position for position, stage in enumerate(stages) if stage.spares), None)
    if first is None:
        report.miss(f"no spares: no cell named spare_* in any of {', '.join(present)}")
        report.finish()
    counted = stages[first:]
    if args.channel_clusters:
        return list_channel_clusters(counted[-1], halo, report)
    if first > 0:
        report.line(f"     spares first exist at {counted[0].name}")

    results = {}
    for stage in counted:
        index = STAGES.index(stage.name)
        findings = Findings()
        check_names(stage, args.level, findings)
        worst = check_reach(stage, findings, index >= FIRST_LEGAL_STAGE, halo)
        in_channels = check_channels(stage, findings, halo) if index >= FIRST_LEGAL_STAGE else None
        check_ties(stage, findings, used)
        check_dont_touch(stage, findings)
        clocks = check_flops(stage, index, findings, used)
        check_revision(stage, findings)
        if args.used:
            check_used(stage, used, findings)
        results[stage.name] = (findings, worst, clocks, in_channels)

    report.line()
    report.line(f"{'stage':<18} {'clusters':>8} " + " ".join(f"{kind:>{max(5, len(kind))}}" for kind in KINDS)
                + f" {'worst um':>9}")
    for stage in counted:
        worst = results[stage.name][1]
        report.line(f"{stage.name:<18} {len(stage.clusters):>8} "
                    + " ".join(f"{count:>{max(5, len(kind))}}" for kind, count in zip(KINDS, stage.counts()))
                    + (f" {worst[0]:9.1f}" if worst else f" {'-':>9}"))
    report.line()
    if args.used:
        report_used(report, counted[-1], used)

    reference = counted[0]
    for stage in counted[1:]:
        changed = [f"{kind} {before} to {after}" for kind, before, after
                   in zip(KINDS, reference.counts(), stage.counts()) if before != after]
        report.check(not changed, f"{stage.name}: spare count by kind as at {reference.name}"
                     + (f" ({', '.join(changed)})" if changed else ""))

    for stage in counted:
        findings, worst, clocks, in_channels = results[stage.name]
        if not worst:
            findings.report(report, stage.name, "")
            continue
        index = STAGES.index(stage.name)
        reach = (f"every cell within {worst[0]:.1f} um of one around the macros (grid {worst[4]} um)"
                 if index >= FIRST_LEGAL_STAGE
                 else f"reach not held before legalization, up to {worst[0]:.1f} um Manhattan")
        if in_channels:
            reach += "; macro channels " + ", ".join(
                f"{names} {depth:.0f} um deep with {count} clusters, at most {widest:.0f} um without one"
                for names, count, depth, widest in in_channels)
        elif in_channels is not None:
            reach += "; no macro channel"
        leaves = f", on leaves of at most {LEAF_SINKS}" if index >= FIRST_TREE_STAGE else ""
        flops = ", ".join(f"{count} on {clock}" for clock, count in sorted(clocks.items()))
        ties = "inputs tied, outputs open" + (f" apart from the {len(used)} used" if args.used else "")
        findings.report(report, stage.name,
                        f"{len(stage.clusters)} clusters, {reach} (worst {worst[1]} at {worst[2]:.1f}, "
                        f"{worst[3]:.1f}); {ties}, dont_touch as required; "
                        f"flops {flops}{leaves}, chained")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
