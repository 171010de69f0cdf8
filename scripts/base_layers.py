#!/usr/bin/env python3
"""Compare the base layers of a level by content, the DEF as text and the GDS layer by layer."""

import argparse
import collections
import hashlib
import os
import pathlib
import re
import sys
import xml.etree.ElementTree as ElementTree

PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LAYER_TABLE = PDK_ROOT / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
TECH_LEF = FLOW_HOME / "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"

# DEF comments (the generator's stamp among them) and HISTORY statements, which may carry
# a date, are left out of the digest
DROPPED_LINE = re.compile(rb"\s*(#|HISTORY\s)")
SECTION_START = re.compile(rb"([A-Z]+) \d+ ;")
SECTION_END = re.compile(rb"END ([A-Z]+)\s*$")

ROUTE_MARKERS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"}
ROUTE_SHAPES = {"RECT", "POLYGON", "VIA"}
SEGMENT_OPTIONS = {"SHAPE", "MASK", "STYLE"}

# Every line of a digest file has one of these forms
DIGEST_FORMS = [
    re.compile(r"(?P<key>level \S+)"),
    re.compile(r"(?P<key>def dropped) (?P<value>none|\d+(,\d+)*)"),
    re.compile(r"(?P<key>def text|def section \S+) (?P<value>lines \d+ sha256 [0-9a-f]{64})"),
    re.compile(r"(?P<key>gds dbu) (?P<value>\d+(\.\d+)?(e-?\d+)?)"),
    re.compile(r"(?P<key>gds top) (?P<value>\S+( \S+)*)"),
    re.compile(r"(?P<key>gds hierarchy) (?P<value>cells \d+ placements \d+ sha256 [0-9a-f]{64})"),
    re.compile(r"(?P<key>gds layer \d+/\d+) (?P<name>\S+) (?P<value>shapes \d+ placements \d+ sha256 [0-9a-f]{64})"),
]
INFORMATION_ITEMS = {"def dropped"}


class CheckError(Exception):
    pass


def sha256(data):
    return hashlib.sha256(data).hexdigest()


def readable(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: no such file")
    if not os.access(path, os.R_OK):
        raise CheckError(f"{path}: not readable")
    return path


def layer_names():
    """GDS layer/datatype to the kit's layer name, such as 10/0 to Metal2.drawing."""
    table = readable(LAYER_TABLE)
    names = {}
    for entry in ElementTree.parse(table).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        if name and source:
            names.setdefault(source.split("@")[0].strip(), name.strip())
    if not names:
        raise CheckError(f"{table}: no layer names")
    return names


# DEF text

def def_digest(path):
    whole = hashlib.sha256()
    sections = collections.OrderedDict()
    dropped = []
    kept = 0
    section = "head"
    with open(readable(path), "rb") as text:
        for number, line in enumerate(text, 1):
            if DROPPED_LINE.match(line):
                dropped.append(number)
                continue
            kept += 1
            whole.update(line)
            start = SECTION_START.match(line)
            if start and section == "head":
                section = start.group(1).decode()
            if section not in sections:
                sections[section] = [hashlib.sha256(), 0]
            sections[section][0].update(line)
            sections[section][1] += 1
            end = SECTION_END.match(line)
            if end and end.group(1).decode() == section:
                section = "head"
    if kept == 0:
        raise CheckError(f"{path}: no DEF text")
    items = [("def dropped", None, ",".join(str(number) for number in dropped) or "none"),
             ("def text", None, f"lines {kept} sha256 {whole.hexdigest()}")]
    for name, (digest, count) in sections.items():
        items.append((f"def section {name}", None, f"lines {count} sha256 {digest.hexdigest()}"))
    return items


def def_blocks(path):
    """Statements of the DEF's list sections by section and name, and its distance units."""
    blocks = collections.defaultdict(dict)
    units = None
    section = None
    current = None
    with open(readable(path)) as text:
        for line in text:
            stripped = line.strip()
            if DROPPED_LINE.match(line.encode()):
                continue
            if section is None:
                start = re.match(r"([A-Z]+) \d+ ;", stripped)
                if start:
                    section = start.group(1)
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = int(stripped.split()[3])
                continue
            if stripped == f"END {section}":
                section = None
                current = None
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1]
                repeat = 1
                while current in blocks[section]:
                    repeat += 1
                    current = f"{stripped.split()[1]}#{repeat}"
                blocks[section][current] = [stripped]
            elif current is not None:
                blocks[section][current].append(stripped)
    if units is None:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    joined = {section: {name: " ".join(lines) for name, lines in entries.items()}
              for section, entries in blocks.items()}
    return joined, units


def via_layers(def_vias):
    """Layers of every via of the technology and of the DEF, by via name."""
    layers = {}
    name = None
    with open(readable(TECH_LEF)) as text:
        for line in text:
            fields = line.split()
            if len(fields) >= 2 and fields[0].upper() == "VIA":
                name = fields[1]
                layers[name] = []
            elif name and fields[:1] == ["LAYER"] and len(fields) >= 2:
                layers[name].append(fields[1])
            elif name and fields[:1] == ["END"] and fields[1:2] == [name]:
                name = None
    for name, statement in def_vias.items():
        tokens = statement.split()
        found = []
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                found.extend(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON") and index + 1 < len(tokens):
                found.append(tokens[index + 1])
        layers[name] = found
    if not layers:
        raise CheckError(f"{TECH_LEF}: no via definitions")
    return layers


def net_wiring(statement):
    """Connections and wiring segments of one NETS or SPECIALNETS statement."""
    tokens = statement.rstrip(" ;").split()
    connections = []
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        connections.append(" ".join(tokens[index + 1:index + 3]))
        index += 4
    segments = []
    segment = None
    while index < len(tokens):
        token = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if token in ROUTE_MARKERS:
            segment = [token]
            segments.append(segment)
        elif token == "+" and following in ROUTE_SHAPES:
            segment = [following]
            segments.append(segment)
            index += 1
        elif token == "+" and following in SEGMENT_OPTIONS and segment is not None:
            segment += [token, following]
            index += 1
        elif token == "+":
            segment = None
        elif segment is not None:
            segment.append(token)
        index += 1
    wiring = [" ".join(segment) for segment in segments]
    return sorted(connections), wiring


def segment_layers(segment, vias):
    tokens = segment.split()
    layers = set()
    if len(tokens) > 1 and tokens[0] != "VIA":
        layers.add(tokens[1])
    for token in tokens:
        layers.update(vias.get(token, ()))
    return layers


# GDS shapes and hierarchy

def read_layout(path):
    try:
        import klayout.db as database
    except ImportError as error:
        raise CheckError(f"no klayout module in {sys.executable}: {error}")
    layout = database.Layout()
    try:
        layout.read(str(readable(path)))
    except RuntimeError as error:
        raise CheckError(f"{path}: {error}")
    return layout


class Gds:
    def __init__(self, path):
        layout = read_layout(path)
        self.dbu = layout.dbu
        self.tops = sorted(cell.name for cell in layout.top_cells())
        if not self.tops:
            raise CheckError(f"{path}: no cells")
        names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        if len(set(names.values())) != len(names):
            raise CheckError(f"{path}: cell names are not unique")
        layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers[index] = f"{info.layer}/{info.datatype}"

        # Shapes of every cell by layer
        self.shapes = {}
        for cell in layout.each_cell():
            for index, layer in layers.items():
                group = cell.shapes(index)
                if not group.is_empty():
                    self.shapes[cell.name, layer] = sorted(str(shape) for shape in group.each())

        # Placements of every cell by child
        self.placements = {}
        for cell in layout.each_cell():
            children = collections.defaultdict(list)
            for instance in cell.each_inst():
                children[names[instance.cell_index]].append(placement(instance))
            self.placements[cell.name] = {child: sorted(lines) for child, lines in children.items()}

        # Layers in each cell and below it
        self.below = {}
        for index in layout.each_cell_bottom_up():
            name = names[index]
            found = {layer for (cell, layer) in self.shapes if cell == name}
            for child in self.placements[name]:
                found |= self.below[child]
            self.below[name] = found
        self.layers = sorted({layer for (cell, layer) in self.shapes},
                             key=lambda layer: tuple(int(part) for part in layer.split("/")))

    def items(self, names):
        items = [("gds dbu", None, f"{self.dbu:g}"),
                 ("gds top", None, " ".join(self.tops))]
        shape_digest = {key: sha256("\n".join(lines).encode()) for key, lines in self.shapes.items()}
        placement_digest = {}
        for parent, children in self.placements.items():
            for child, lines in children.items():
                placement_digest[parent, child] = sha256("\n".join(lines).encode())

        # Hierarchy: cell names and every placement
        hierarchy = hashlib.sha256()
        count = 0
        for parent in sorted(self.placements):
            hierarchy.update(f"cell {parent}\n".encode())
            for child in sorted(self.placements[parent]):
                lines = self.placements[parent][child]
                count += len(lines)
                hierarchy.update(f"place {child} {len(lines)} {placement_digest[parent, child]}\n".encode())
        items.append(("gds hierarchy", None,
                      f"cells {len(self.placements)} placements {count} sha256 {hierarchy.hexdigest()}"))

        # Each layer: its shapes in every cell, and the placements of cells that carry it
        for layer in self.layers:
            digest = hashlib.sha256()
            shapes = 0
            placed = 0
            for parent in sorted(self.placements):
                lines = self.shapes.get((parent, layer))
                if lines:
                    shapes += len(lines)
                    digest.update(f"shapes {parent} {len(lines)} {shape_digest[parent, layer]}\n".encode())
                for child in sorted(self.placements[parent]):
                    if layer in self.below[child]:
                        lines = self.placements[parent][child]
                        placed += len(lines)
                        digest.update(f"place {parent} {child} {len(lines)} "
                                      f"{placement_digest[parent, child]}\n".encode())
            items.append((f"gds layer {layer}", names.get(layer, "-"),
                          f"shapes {shapes} placements {placed} sha256 {digest.hexdigest()}"))
        return items


def placement(instance):
    if instance.is_complex():
        text = str(instance.cplx_trans)
    else:
        text = str(instance.trans)
    if instance.is_regular_array():
        text += f" array {instance.a} {instance.b} {instance.na} {instance.nb}"
    if instance.has_prop_id():
        properties = instance.properties()
        text += " props " + ",".join(f"{key}={properties[key]}" for key in sorted(properties, key=str))
    return text


# Digest files

def write_digest(arguments):
    names = layer_names()
    items = []
    for level, def_path, gds_path in arguments.level:
        print(f"{level}: {def_path}, {gds_path}", flush=True)
        level_items = def_digest(def_path)
        dropped = level_items[0][2]
        print(f"{level}: DEF lines dropped (comments and HISTORY): {dropped}", flush=True)
        level_items += Gds(gds_path).items(names)
        items.append((f"level {level}", None, ""))
        items += level_items
    lines = []
    if arguments.source:
        inputs = " ".join(f"--level {level} {def_path} {gds_path}" for level, def_path, gds_path in arguments.level)
        lines.append(f"# Generated by `scripts/base_layers.py digest {inputs}` in the build of {arguments.source}; "
                     "do not edit")
    for key, name, value in items:
        lines.append(" ".join(part for part in (key, name, value) if part))
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
        print(f"digests of {len(arguments.level)} levels in {arguments.out}")
    else:
        sys.stdout.write(text)


def read_digest(path):
    levels = collections.OrderedDict()
    level = None
    with open(readable(path)) as text:
        for number, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            match = None
            for form in DIGEST_FORMS:
                match = match or form.fullmatch(line)
            if not match:
                raise CheckError(f"{path}:{number}: unparsed line: {line}")
            key = match.group("key")
            if key.startswith("level "):
                level = key.split()[1]
                if level in levels:
                    raise CheckError(f"{path}:{number}: level {level} appears twice")
                levels[level] = collections.OrderedDict()
                continue
            if level is None:
                raise CheckError(f"{path}:{number}: {key} before any level line")
            if key in levels[level]:
                raise CheckError(f"{path}:{number}: {level} {key} appears twice")
            levels[level][key] = (match.groupdict().get("name"), match.group("value"))
    if not levels:
        raise CheckError(f"{path}: no levels")
    return levels


def compare(arguments):
    reference = read_digest(arguments.reference)
    fresh = collections.OrderedDict()
    for path in arguments.fresh:
        for level, items in read_digest(path).items():
            if level in fresh:
                raise CheckError(f"{path}: level {level} given twice")
            fresh[level] = items

    differences = 0
    compared = 0
    for level in list(reference) + [level for level in fresh if level not in reference]:
        if level not in fresh:
            print(f"differs: {level}: in the reference, missing here")
            differences += 1
            continue
        if level not in reference:
            print(f"differs: {level}: not in the reference")
            differences += 1
            continue
        old = reference[level]
        new = fresh[level]
        for key in list(old) + [key for key in new if key not in old]:
            name = (old.get(key) or new.get(key))[0]
            label = f"{level} {key}" + (f" {name}" if name else "")
            if key in INFORMATION_ITEMS:
                if old.get(key) != new.get(key):
                    print(f"note: {label}: {old.get(key, ('', 'none'))[1]} in the reference, "
                          f"{new.get(key, ('', 'none'))[1]} here")
                continue
            compared += 1
            if key not in new:
                print(f"differs: {label}: {old[key][1]} in the reference, missing here")
                differences += 1
            elif key not in old:
                print(f"differs: {label}: {new[key][1]} here, not in the reference")
                differences += 1
            elif old[key][1] != new[key][1]:
                print(f"differs: {label}: {short(old[key][1])} in the reference, {short(new[key][1])} here")
                differences += 1
    if differences:
        print(f"base layers differ: {differences} of {compared} items in {len(reference)} levels")
        return 1
    print(f"base layers equal: {compared} items in {len(reference)} levels")
    return 0


def short(value):
    return re.sub(r"sha256 ([0-9a-f]{16})[0-9a-f]{48}", r"sha256 \1", value)


# Masks changed between a base and an ECO

def masks(arguments):
    names = layer_names()
    base_gds = Gds(arguments.gds[0])
    eco_gds = Gds(arguments.gds[1])
    base_def, base_units = def_blocks(arguments.def_files[0])
    eco_def, eco_units = def_blocks(arguments.def_files[1])
    if base_units != eco_units:
        raise CheckError(f"DEF units differ: {base_units} and {eco_units}")
    vias = via_layers({**base_def.get("VIAS", {}), **eco_def.get("VIAS", {})})

    # Shapes and placements added and removed, by GDS layer
    added = collections.Counter()
    removed = collections.Counter()
    placed = collections.Counter()
    unplaced = collections.Counter()
    shape_nets = collections.defaultdict(set)
    for key in sorted(set(base_gds.shapes) | set(eco_gds.shapes)):
        if base_gds.shapes.get(key) == eco_gds.shapes.get(key):
            continue
        old = collections.Counter(base_gds.shapes.get(key, ()))
        new = collections.Counter(eco_gds.shapes.get(key, ()))
        layer = key[1]
        for shape, count in (new - old).items():
            added[layer] += count
            shape_nets[layer].update(re.findall(r"props=\{1=>(.*)\}$", shape))
        for shape, count in (old - new).items():
            removed[layer] += count
            shape_nets[layer].update(re.findall(r"props=\{1=>(.*)\}$", shape))
    moved_cells = collections.Counter()
    for parent in sorted(set(base_gds.placements) | set(eco_gds.placements)):
        old_children = base_gds.placements.get(parent, {})
        new_children = eco_gds.placements.get(parent, {})
        for child in sorted(set(old_children) | set(new_children)):
            old = collections.Counter(old_children.get(child, ()))
            new = collections.Counter(new_children.get(child, ()))
            if old == new:
                continue
            gained = sum((new - old).values())
            lost = sum((old - new).values())
            moved_cells[child] += gained + lost
            below = eco_gds.below.get(child) or base_gds.below.get(child, set())
            for layer in below:
                placed[layer] += gained
                unplaced[layer] += lost

    # Nets whose wiring differs, and the layers of the changed wiring
    net_changes = []
    layer_nets = collections.defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        old_nets = base_def.get(section, {})
        new_nets = eco_def.get(section, {})
        for net in sorted(set(old_nets) | set(new_nets)):
            if old_nets.get(net) == new_nets.get(net):
                continue
            old_connections, old_wiring = net_wiring(old_nets.get(net, f"- {net} ;"))
            new_connections, new_wiring = net_wiring(new_nets.get(net, f"- {net} ;"))
            gained = collections.Counter(new_wiring) - collections.Counter(old_wiring)
            lost = collections.Counter(old_wiring) - collections.Counter(new_wiring)
            changed_layers = set()
            for segment in list(gained) + list(lost):
                changed_layers |= segment_layers(segment, vias)
            used_layers = set()
            for segment in new_wiring:
                used_layers |= segment_layers(segment, vias)
            if net not in old_nets:
                change = "added"
            elif net not in new_nets:
                change = "removed"
            elif old_connections != new_connections:
                change = "connections and wiring" if gained or lost else "connections"
            else:
                change = "wiring"
            net_changes.append((section, net, change, changed_layers, used_layers,
                                sum(gained.values()), sum(lost.values())))
            for layer in changed_layers:
                layer_nets[layer].add(net.replace("\\", ""))

    # Every other DEF statement that differs, such as a placed component
    other_changes = []
    for section in sorted(set(base_def) | set(eco_def)):
        if section in ("NETS", "SPECIALNETS", "VIAS"):
            continue
        old_entries = base_def.get(section, {})
        new_entries = eco_def.get(section, {})
        differing = sorted(name for name in set(old_entries) | set(new_entries)
                           if old_entries.get(name) != new_entries.get(name))
        if differing:
            other_changes.append((section, differing))

    # Report
    changed_layers = sorted(set(added) | set(removed) | set(placed) | set(unplaced),
                            key=lambda layer: tuple(int(part) for part in layer.split("/")))
    print(f"GDS layers that differ: {len(changed_layers)}")
    print(f"{'layer':8} {'name':20} {'shapes +':>9} {'shapes -':>9} {'placed +':>9} {'placed -':>9}  nets")
    for layer in changed_layers:
        name = names.get(layer, "-")
        nets = set(shape_nets[layer]) | layer_nets.get(name.split(".")[0], set())
        print(f"{layer:8} {name:20} {added[layer]:9} {removed[layer]:9} {placed[layer]:9} {unplaced[layer]:9}  "
              + (" ".join(sorted(nets)) or "-"))
    if moved_cells:
        print("Placements that differ, by cell: "
              + ", ".join(f"{cell} {count}" for cell, count in sorted(moved_cells.items())))
    print()
    print(f"DEF nets whose routing differs: {len(net_changes)}")
    for section, net, change, changed, used, segments_added, segments_removed in net_changes:
        kind = "special net" if section == "SPECIALNETS" else "net"
        print(f"{kind} {net}: {change}, segments +{segments_added} -{segments_removed}; "
              f"changed wiring on {' '.join(sorted(changed)) or '-'}; "
              f"ECO wiring on {' '.join(sorted(used)) or '-'}")
    for section, differing in other_changes:
        listed = " ".join(differing[:20]) + (" ..." if len(differing) > 20 else "")
        print(f"DEF {section} statements that differ: {len(differing)}: {listed}")
    return 0


# Altered copies for the failure checks

def move_shape(arguments):
    layout = read_layout(arguments.gds)
    import klayout.db as database
    top = layout.top_cells()
    if len(top) != 1:
        raise CheckError(f"{arguments.gds}: {len(top)} top cells")
    top = top[0]
    layer, datatype = (int(part) for part in arguments.layer.split("/"))
    index = layout.find_layer(layer, datatype)
    if index is None or top.shapes(index).is_empty():
        raise CheckError(f"{arguments.gds}: no shape on {arguments.layer} in {top.name}")
    step = round(manufacturing_grid() / layout.dbu)
    shape = min(top.shapes(index).each(), key=str)
    before = str(shape)
    shape.transform(database.Trans(step, 0))
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(arguments.out))
    print(f"moved by {step} database units on {arguments.layer} in {top.name}: {before} -> {shape}")
    return 0


def move_coordinate(arguments):
    _, units = def_blocks(arguments.def_file)
    step = round(manufacturing_grid() * units)
    section = None
    done = False
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(readable(arguments.def_file)) as text, open(arguments.out, "w") as out:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if re.match(r"NETS \d+ ;", stripped):
                section = "NETS"
            match = re.search(r"ROUTED \S+ \( (-?\d+) ", line)
            if section == "NETS" and not done and match:
                moved = int(match.group(1)) + step
                line = line[:match.start(1)] + str(moved) + line[match.end(1):]
                print(f"line {number}: x {match.group(1)} -> {moved}: {line.strip()}")
                done = True
            out.write(line)
    if not done:
        raise CheckError(f"{arguments.def_file}: no routed net to change")
    return 0


def manufacturing_grid():
    with open(readable(TECH_LEF)) as text:
        for line in text:
            fields = line.split()
            if fields[:1] == ["MANUFACTURINGGRID"]:
                return float(fields[1])
    raise CheckError(f"{TECH_LEF}: no MANUFACTURINGGRID")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    digest = commands.add_parser("digest", help="digests of the DEF and GDS of one or more levels")
    digest.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "GDS"))
    digest.add_argument("--out", type=pathlib.Path)
    digest.add_argument("--source", help="the run and commit of the build, for the generated file's first line")

    check = commands.add_parser("compare", help="a reference digest file against fresh ones")
    check.add_argument("reference", type=pathlib.Path)
    check.add_argument("fresh", type=pathlib.Path, nargs="+")

    mask = commands.add_parser("masks", help="GDS layers and DEF nets that differ between a base and an ECO")
    mask.add_argument("--gds", nargs=2, required=True, metavar=("BASE", "ECO"))
    mask.add_argument("--def", dest="def_files", nargs=2, required=True, metavar=("BASE", "ECO"))

    shape = commands.add_parser("move-shape", help="a copy of a GDS with one top-cell shape moved by one grid step")
    shape.add_argument("gds", type=pathlib.Path)
    shape.add_argument("out", type=pathlib.Path)
    shape.add_argument("--layer", default="10/0")

    coordinate = commands.add_parser("move-coordinate", help="a copy of a DEF with one routing coordinate moved")
    coordinate.add_argument("def_file", type=pathlib.Path)
    coordinate.add_argument("out", type=pathlib.Path)

    arguments = parser.parse_args()
    actions = {"digest": write_digest, "compare": compare, "masks": masks,
               "move-shape": move_shape, "move-coordinate": move_coordinate}
    try:
        status = actions[arguments.command](arguments)
    except (CheckError, OSError, ElementTree.ParseError) as error:
        print(f"base_layers.py {arguments.command}: {error}", file=sys.stderr)
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
