#!/usr/bin/env python3
"""Print the spare cells of a level's final DEF by region, as reStructuredText tables."""

import argparse
import collections
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
PARTITION_LEF = ROOT / "build/dbf_dish/views/dbf_dish.lef"
PARTITION = "dbf_dish"

CLUSTER_NAME = re.compile(r"spare_(\d+)_(\w+)$")
REVISION_NAME = re.compile(r"spare_revision_(\d+)$")
CLUSTER_SIZE = 19
CLOCKS = ("clk_dsp", "clk_pkt", "hclk")

# Clock tree cells: the input pin that leads back toward the root
TREE_INPUT = (
    (re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$"), "A", False),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), "CLK", True),
)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def macro_sizes(lef):
    sizes = {}
    name = None
    with open(lef) as text:
        for line in text:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


class Layout:
    """Components, rows and net connections of one DEF."""

    def __init__(self, path):
        self.units = 1000.0
        self.components = {}
        self.rows = []
        self.nets = {}
        self.pin_of = {}
        section = None
        net = None
        connections = ""
        collecting = False
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    fields = stripped.split()
                    x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                    self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                elif re.match(r"(COMPONENTS|NETS|PINS|SPECIALNETS) ", stripped):
                    section = stripped.split()[0]
                elif stripped.startswith("END "):
                    section = None
                elif section == "COMPONENTS" and stripped.startswith("- "):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                    if match:
                        name, master, x, y = match.groups()
                        self.components[name] = (master, int(x) / self.units, int(y) / self.units)
                elif section == "NETS":
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                        connections = stripped[len(net) + 2:]
                        collecting = True
                    elif collecting:
                        connections += " " + stripped
                    if collecting and ("+" in connections.split() or ";" in connections):
                        head = re.split(r"(?:^|\s)[+;]", connections, maxsplit=1)[0]
                        ends = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                        self.nets[net] = ends
                        for end in ends:
                            self.pin_of[end] = net
                        collecting = False

    def root(self, net):
        """Trace a clock net back through buffers and gates to its port; returns the port and the gates passed."""
        gates = []
        for _ in range(64):
            if net is None:
                return None, gates
            ports = [pin for component, pin in self.nets.get(net, []) if component == "PIN"]
            if ports:
                return ports[0], gates
            drivers = [(component, pin) for component, pin in self.nets.get(net, [])
                       if pin in OUTPUT_PINS and component in self.components]
            if len(drivers) != 1:
                return None, gates
            component = drivers[0][0]
            master = self.components[component][0]
            for pattern, pin, gate in TREE_INPUT:
                if pattern.match(master):
                    if gate:
                        gates.append(re.sub(r"\.u_cell$", "", component))
                    net = self.pin_of.get((component, pin))
                    break
            else:
                return None, gates
        return None, gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path, help="the level's final DEF (6_final.def)")
    parser.add_argument("--partition-lef", type=pathlib.Path, default=PARTITION_LEF,
                        help="the partition's abstract, for the top's partition outlines")
    args = parser.parse_args()

    if not args.def_file.is_file():
        sys.exit(f"spare_inventory.py: no DEF at {args.def_file}")
    if not CELL_LEF.is_file():
        sys.exit(f"spare_inventory.py: no cell abstract at {CELL_LEF}")
    sizes = macro_sizes(CELL_LEF)
    layout = Layout(args.def_file)
    if not layout.rows:
        sys.exit(f"spare_inventory.py: no rows in {args.def_file}")

    # Clusters and the revision ties
    clusters = collections.defaultdict(dict)
    revision = {}
    for name, (master, x, y) in layout.components.items():
        member = CLUSTER_NAME.match(name)
        bit = REVISION_NAME.match(name)
        if bit:
            revision[int(bit.group(1))] = name
        elif member:
            clusters[int(member.group(1))][member.group(2)] = name
    if not clusters:
        sys.exit(f"spare_inventory.py: no spare cluster in {args.def_file}")
    short = sorted(index for index, members in clusters.items() if len(members) != CLUSTER_SIZE)
    if short:
        sys.exit(f"spare_inventory.py: clusters without {CLUSTER_SIZE} cells: "
                 + ", ".join(f"spare_{index}_*" for index in short))

    def box(name):
        master, x, y = layout.components[name]
        if master not in sizes:
            sys.exit(f"spare_inventory.py: {master} is not in {CELL_LEF}")
        width, height = sizes[master]
        return x, y, x + width, y + height

    def centre(names):
        boxes = [box(name) for name in names]
        return ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)

    # Regions: thirds of a partition's core, or the strip and the spine of the top, which has no
    # rows beside the partitions
    core_west = min(row[0] for row in layout.rows)
    core_east = max(row[2] for row in layout.rows)
    placed = [(x, y) for master, x, y in layout.components.values() if master == PARTITION]
    if placed:
        if not args.partition_lef.is_file():
            sys.exit(f"spare_inventory.py: no partition abstract at {args.partition_lef}")
        width = macro_sizes(args.partition_lef)[PARTITION][0]
        middle = (core_west + core_east) / 2
        spine_west = max(x + width for x, y in placed if x < middle)
        spine_east = min(x for x, y in placed if x >= middle)
        strip_north = min(y for x, y in placed)
        regions = [
            (f"strip, west of the spine (x {core_west:.0f} to {spine_west:.0f} um)",
             lambda x, y: y < strip_north and x < spine_west),
            (f"strip, under the spine (x {spine_west:.0f} to {spine_east:.0f} um)",
             lambda x, y: y < strip_north and spine_west <= x < spine_east),
            (f"strip, east of the spine (x {spine_east:.0f} to {core_east:.0f} um)",
             lambda x, y: y < strip_north and x >= spine_east),
            (f"spine, north of the strip (y {strip_north:.0f} um up)",
             lambda x, y: y >= strip_north and spine_west <= x < spine_east),
        ]
    else:
        third = (core_east - core_west) / 3
        regions = []
        for step, side in enumerate(("west", "middle", "east")):
            low = core_west + step * third
            label = f"{side} third (x {low:.0f} to {low + third:.0f} um)"
            regions.append((label, lambda x, y, step=step: min(int((x - core_west) / third), 2) == step))

    # Each cluster's region, and its flop's clock
    counts = collections.OrderedDict((label, collections.Counter()) for label, _ in regions)
    gated = collections.OrderedDict((label, collections.Counter()) for label, _ in regions)
    clocks_seen = set()
    for index, members in sorted(clusters.items()):
        x, y = centre(members.values())
        label = next((label for label, inside in regions if inside(x, y)), None)
        if label is None:
            sys.exit(f"spare_inventory.py: spare_{index}_* at ({x:.1f}, {y:.1f}) um lies in no region")
        flop = members["flop"]
        root, gates = layout.root(layout.pin_of.get((flop, "CLK")))
        if root not in CLOCKS:
            sys.exit(f"spare_inventory.py: {flop}/CLK traces to no clock port")
        clocks_seen.add(root)
        counts[label]["clusters"] += 1
        counts[label][root] += 1
        for gate in gates:
            gated[label][gate] += 1

    # Cluster table, and the gates that some spare flops sit behind
    clocks = [clock for clock in CLOCKS if clock in clocks_seen]
    header = ["Region", "Clusters"] + [f"Flops on ``{clock}``" for clock in clocks] + ["Of these, behind a gate"]
    rows = []
    total = collections.Counter()
    for label, count in counts.items():
        total.update(count)
        rows.append([label, str(count["clusters"])] + [str(count[clock]) for clock in clocks]
                    + [str(sum(gated[label].values()))])
    all_gated = sum(gated.values(), collections.Counter())
    rows.append(["total", str(total["clusters"])] + [str(total[clock]) for clock in clocks]
                + [str(sum(all_gated.values()))])

    print(f".. printed by scripts/spare_inventory.py from {args.def_file}")
    print()
    print_table(header, rows)
    if all_gated:
        print()
        print_table(["Clock gate", "Spare flops behind it"],
                    [[f"``{gate}``", str(number)] for gate, number in sorted(all_gated.items())])

    # Revision ties beside their functional ties
    if revision:
        ties = {}
        for name, (master, x, y) in layout.components.items():
            match = re.search(r"u_metal_revision(\d+)\S*u_tie$", name)
            if match and master in ("sg13g2_tiehi", "sg13g2_tielo"):
                ties[int(match.group(1))] = name
        rows = []
        for bit, spare in sorted(revision.items()):
            tie = ties.get(bit)
            if tie is None:
                sys.exit(f"spare_inventory.py: {spare} has no functional tie u_metal_revision{bit}")
            x, y = centre([spare])
            rows.append([str(bit), f"``{tie}`` ({layout.components[tie][0]})",
                         f"``{spare}`` ({layout.components[spare][0]})", f"{x:.1f}, {y:.1f}"])
        print()
        print_table(["Bit", "Tie in use", "Spare tie", "Spare at (um)"], rows)


def print_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
