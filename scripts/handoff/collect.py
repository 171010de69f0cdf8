#!/usr/bin/env python3
"""Hand-off folder: copies of the layouts, views and constraints, and the manifest."""

import argparse
import datetime
import hashlib
import pathlib
import re
import shutil
import struct
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "atspeed")
RELEASED = ("dbf_dish", "lychee_dbf")
REPORTS = {
    "trunk_report": ("both", "slow fast", "clk_dsp trunk (E1): gate arrivals, leaf insertion and skew per region"),
    "enable_report": ("top", "slow fast, func shift", "regional gate enables (E2): setup at slow, hold at both"),
}

# A constraint file that reads another one from its own folder
SOURCED = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$", re.MULTILINE)

ABSTRACT_NOTE = ("estimate: the partitions enter as their abstract (LEF obstructions and Liberty arcs); "
                 "flat timing with the partition's netlist and SPEF is the reference")


def entries(args):
    """(file in the hand-off, level, view, corner or mode, source, note) for every file."""
    partition = args.partition / "results"
    top = args.top / "results"
    dish, block = args.levels
    released = dict(zip(args.levels, RELEASED))
    rows = [
        (f"gds/{dish}.gds", dish, "GDS", "-", partition / "6_final.gds", "routed partition, SRAMs merged"),
        (f"gds/{block}.gds", block, "GDS", "-", top / "6_final.gds",
         "routed block, the four partitions and every SRAM merged"),
        (f"lef/{dish}.lef", dish, "LEF abstract", "-", args.views / f"{dish}.lef",
         f"from 6_final.odb by flow/{dish}/abstract.tcl, the abstract the top was built with"),
        (f"lef/{block}.lef", block, "LEF abstract", "-", top / "6_final.def",
         "from the routed DEF by scripts/handoff/abstract.tcl, every used layer blocked, antenna values on every pin that reaches a cell"),
    ]
    for corner in CORNERS:
        rows.append((f"lib/{dish}_{corner}.lib", dish, "Liberty timing model", corner,
                     args.views / f"{dish}_{corner}.lib",
                     f"from 6_final.odb by flow/{dish}/timing_view.tcl, extracted in the corner's own RC as in sign-off, "
                     "the partition's clock tree inside the arcs; " + ABSTRACT_NOTE))
    for level in args.levels:
        source = (partition if level == dish else top) / "6_final.def"
        note = "from the routed DEF by scripts/handoff/extract.tcl, fill cells left out"
        if level == block:
            note += f"; u_dish0 to u_dish3 are {dish} instances, linked by its Liberty or its netlist"
        rows.append((f"netlist/{level}.v", level, "netlist", "-", source, note))
        for corner in CORNERS:
            scale = args.cap_scale[corner]
            note = (f"from the routed DEF by scripts/handoff/extract.tcl, the kit's rules with "
                    f"capacitance x {scale:g} as in sign-off")
            if level == block:
                note += ("; " + ABSTRACT_NOTE.replace("flat timing", "the partitions' own wires are in "
                         f"{dish}_{corner}.spef (read_spef -path u_dishN), and flat timing"))
            rows.append((f"spef/{level}_{corner}.spef", level, "SPEF", corner, source, note))
        for mode in MODES:
            files = mode_constraints(level, mode)[1]
            note = ("sources the sign-off command's sdc.tcl for at_mean_arrival, which gives -clock alone "
                    "until ::clock_tree_built is set")
            if released[level] != level:
                shown = " and ".join(str(path.relative_to(ROOT)) for path in files)
                way = "joined in one file" if len(files) > 1 else "copied"
                note = f"{shown}, which signoff/{level}.toml reads in this mode, {way} under this level's name; " + note
            rows.append((f"sdc/{level}.{mode}.sdc", level, "SDC", mode, " ".join(map(str, files)), note))
    note = "written by flow/lychee_dbf/pin_order.py, read by the top's floorplan"
    if block != RELEASED[1]:
        note += ", the released block's pin order unchanged"
    rows.append((f"pin_order{args.suffix}.txt", block, "pin order", "-", ROOT / "flow/lychee_dbf/pin_order.txt", note))
    for name, (level, scope, what) in REPORTS.items():
        switch = f" with CHECK_BLOCK={args.check_block}" if args.check_block != "released" else ""
        rows.append((f"reports/{name}{args.suffix}.rpt", block if level == "top" else level, "report", scope,
                     f"{partition / '6_final.def'} {top / '6_final.def'}",
                     f"{what}; scripts/signoff_checks/{name}.py{switch} in sign-off's RC corners "
                     "(wire capacitance x1.12 slow, x0.88 fast)"))
    return rows


def mode_constraints(level, mode):
    """The constraints that the level's sign-off reads in a mode, as one text in which each
    file that sources another from its own folder holds that file's text in place, and the
    files read."""
    configuration = ROOT / "signoff" / f"{level}.toml"
    with open(configuration, "rb") as stream:
        modes = {entry.get("name"): entry.get("sdc", []) for entry in tomllib.load(stream).get("mode", [])}
    if not modes.get(mode):
        fail(f"{configuration} gives the mode {mode} no constraints")
    files = []

    def expand(path):
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"missing or empty constraints {path}")
        files.append(path)
        return SOURCED.sub(lambda match: expand(path.parent / match.group(1)).rstrip("\n"), path.read_text())

    text = "".join(expand(ROOT / name) for name in modes[mode])
    return text, files


def sram_models(folder):
    """Which corners the kit models each SRAM at; a typical-only one makes its figures estimates."""
    macros = ("RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")
    suffixes = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
    typical_only = []
    for macro in macros:
        found = [corner for corner, suffix in suffixes.items() if (folder / "lib" / f"{macro}_{suffix}.lib").is_file()]
        if "typ" not in found:
            fail(f"no typical Liberty for {macro} in {folder}")
        if found == ["typ"]:
            typical_only.append(macro)
        elif len(found) < 3:
            fail(f"{macro} has Liberty at {', '.join(found)} only")
    if typical_only:
        return f"typical only for {', '.join(typical_only)}, so every figure through them is an estimate"
    return "slow, typical and fast Liberty for every SRAM in the kit, so no view rests on a typical-only SRAM model"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def gds_structures(path):
    """Names of every structure (STRNAME record) of a GDS file."""
    data = path.read_bytes()
    names = set()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack_from(">HB", data, position)
        if length < 4:
            fail(f"{path}: a record of length {length} at byte {position}")
        if record == 0x06:
            names.add(data[position + 4:position + length].rstrip(b"\0").decode())
        position += length
    return names


def cell_names(args):
    """Each view carries its own level's cell name, so a merge of both blocks' views can
    never take one partition for the other."""
    dish, block = args.levels
    for level in args.levels:
        macros = re.findall(r"^MACRO (\S+)", (args.out / "lef" / f"{level}.lef").read_text(), re.MULTILINE)
        if macros != [level]:
            fail(f"lef/{level}.lef holds the macros {macros}, not {level}")
    for corner in CORNERS:
        text = (args.out / "lib" / f"{dish}_{corner}.lib").read_text()
        cells = set(re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.MULTILINE))
        if cells != {dish}:
            fail(f"lib/{dish}_{corner}.lib models the cells {sorted(cells)}, not {dish}")
    foreign = set(RELEASED) - set(args.levels)
    for level, needed in ((dish, {dish}), (block, {dish, block})):
        names = gds_structures(args.out / "gds" / f"{level}.gds")
        if needed - names or names & foreign:
            fail(f"gds/{level}.gds: structures {sorted(needed - names)} missing, {sorted(names & foreign)} of the other block")


def report_verdict(name, args):
    """A report's verdict; a failing one stands only under a pending row of its own."""
    path = args.out / "reports" / f"{name}{args.suffix}.rpt"
    status_file = args.work / f"{name}.status"
    if not status_file.is_file():
        fail(f"{name}: no exit status in {status_file}")
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith(f"{name}: "):
        fail(f"{name}: the report ends without its verdict, see {path}")
    verdict = lines[-1][len(name) + 2:]
    broken = [line for line in lines if line.startswith(("MISS session", "MISS missing")) or "not routed" in line]
    if broken:
        fail(f"{name}: the check did not run through: {broken[0]}")
    status = status_file.read_text().strip()
    if verdict == "PASS" and status == "0":
        return verdict
    pending = (ROOT / "signoff/pending").read_text().splitlines()
    rows = [line.split()[0] for line in pending if line.startswith(f"{name}{args.suffix}.")]
    if status != "1" or not verdict.startswith("FAIL") or not rows:
        fail(f"{name}{args.suffix}: {verdict} (exit {status}) and no row of signoff/pending covers it")
    return f"{verdict}, pending: {', '.join(rows)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--work", type=pathlib.Path, required=True)
    parser.add_argument("--partition", type=pathlib.Path, required=True)
    parser.add_argument("--top", type=pathlib.Path, required=True)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--sram", type=pathlib.Path, required=True)
    parser.add_argument("--cap-scale", required=True)
    parser.add_argument("--levels", nargs=2, default=RELEASED, metavar=("PARTITION", "TOP"))
    parser.add_argument("--suffix", default="", help="of the pin order, the reports and their signoff/pending rows")
    parser.add_argument("--check-block", default="released", help="CHECK_BLOCK of the reports")
    parser.add_argument("--target", default="handoff")
    args = parser.parse_args()
    args.levels = tuple(args.levels)
    words = args.cap_scale.split()
    args.cap_scale = {corner: float(scale) for corner, scale in zip(words[::2], words[1::2])}
    if set(args.cap_scale) != set(CORNERS):
        fail(f"capacitance scale needs {', '.join(CORNERS)}: {args.cap_scale}")

    rows = entries(args)
    made = {f"lef/{args.levels[1]}.lef"} | {row[0] for row in rows if row[2] in ("netlist", "SPEF", "report")}
    for name, level, view, scope, source, note in rows:
        target = args.out / name
        if view == "SDC" and len(source.split()) > 1:
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(mode_constraints(level, scope)[0])
        elif name not in made:
            source = pathlib.Path(source)
            if not source.is_file() or source.stat().st_size == 0:
                fail(f"missing or empty source {source}")
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
        if not target.is_file() or target.stat().st_size == 0:
            fail(f"missing or empty hand-off file {target}")

    # Every SPEF carries its level's name and its corner's capacitance unit
    for level in args.levels:
        for corner in CORNERS:
            with open(args.out / "spef" / f"{level}_{corner}.spef") as stream:
                header = [next(stream) for _ in range(20)]
            units = [line.split()[1] for line in header if line.startswith("*C_UNIT")]
            if units != [f"{args.cap_scale[corner]:g}"]:
                fail(f"spef/{level}_{corner}.spef has capacitance unit {units}, not {args.cap_scale[corner]:g}")
            designs = [line.split()[1].strip('"') for line in header if line.startswith("*DESIGN ")]
            if designs != [level]:
                fail(f"spef/{level}_{corner}.spef is of the design {designs}, not {level}")
    cell_names(args)

    verdicts = {name: report_verdict(name, args) for name in REPORTS}

    listed = {row[0] for row in rows} | {"manifest.tsv"}
    extra = sorted(str(path.relative_to(args.out)) for path in args.out.rglob("*")
                   if path.is_file() and str(path.relative_to(args.out)) not in listed)
    if extra:
        fail(f"files in {args.out} that the manifest does not list: {', '.join(extra)}")

    commit = subprocess.run(["git", "-C", str(ROOT), "describe", "--always", "--dirty"],
                            capture_output=True, text=True).stdout.strip() or "unknown"
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        f"# Generated by scripts/handoff/collect.py (make {args.target}); do not edit",
        f"# repository {commit}, written {now}",
        "# Corners: slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C (SRAMs -55 C).",
        f"# SRAM models: {sram_models(args.sram)}",
    ]
    lines += [f"# {name}{args.suffix}: {verdict}" for name, verdict in verdicts.items()]
    if args.levels != RELEASED:
        lines.append(f"# Levels {args.levels[0]} and {args.levels[1]}; their constraints are the files that their "
                     f"sign-off configurations give, the released {RELEASED[0]}.*.sdc and {RELEASED[1]}.*.sdc "
                     "among them, under these levels' names")
    lines.append("file\tlevel\tview\tcorner or mode\tsource\tmodified (source)\tsha256\tnote")
    for name, level, view, scope, source, note in rows:
        sources = str(source).split()
        stamps = ", ".join(datetime.datetime.fromtimestamp(pathlib.Path(path).stat().st_mtime, datetime.timezone.utc)
                           .strftime("%Y-%m-%d %H:%M") for path in sources)
        shown = " ".join(str(pathlib.Path(path).relative_to(ROOT)) if pathlib.Path(path).is_relative_to(ROOT) else path
                         for path in sources)
        lines.append("\t".join([name, level, view, scope, shown, stamps, sha256(args.out / name), note]))
    (args.out / "manifest.tsv").write_text("\n".join(lines) + "\n")
    print(f"hand-off in {args.out}: {len(rows)} files and manifest.tsv")
    for name, verdict in verdicts.items():
        print(f"{name}{args.suffix}: {verdict}")


if __name__ == "__main__":
    main()
