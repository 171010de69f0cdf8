#!/usr/bin/env python3
"""Hand-off folder: copies of the layouts, views and constraints, and the manifest."""

import argparse
import datetime
import hashlib
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture", "atspeed")
LEVELS = ("dbf_dish", "lychee_dbf")
REPORTS = {
    "trunk_report": ("both", "slow fast", "clk_dsp trunk (E1): gate arrivals, leaf insertion and skew per region"),
    "enable_report": ("lychee_dbf", "slow fast, func shift", "regional gate enables (E2): setup at slow, hold at both"),
}

ABSTRACT_NOTE = ("estimate: the partitions enter as their abstract (LEF obstructions and Liberty arcs); "
                 "flat timing with the partition's netlist and SPEF is the reference")


def entries(args):
    """(file in the hand-off, level, view, corner or mode, source, note) for every file."""
    partition = args.partition / "results"
    top = args.top / "results"
    rows = [
        ("gds/dbf_dish.gds", "dbf_dish", "GDS", "-", partition / "6_final.gds", "routed partition, SRAMs merged"),
        ("gds/lychee_dbf.gds", "lychee_dbf", "GDS", "-", top / "6_final.gds",
         "routed block, the four partitions and every SRAM merged"),
        ("lef/dbf_dish.lef", "dbf_dish", "LEF abstract", "-", args.views / "dbf_dish.lef",
         "from 6_final.odb by flow/dbf_dish/abstract.tcl, the abstract the top was built with"),
        ("lef/lychee_dbf.lef", "lychee_dbf", "LEF abstract", "-", top / "6_final.def",
         "from the routed DEF by scripts/handoff/abstract.tcl, every used layer blocked, antenna values on every pin that reaches a cell"),
    ]
    for corner in CORNERS:
        rows.append((f"lib/dbf_dish_{corner}.lib", "dbf_dish", "Liberty timing model", corner,
                     args.views / f"dbf_dish_{corner}.lib",
                     "from 6_final.odb by flow/dbf_dish/timing_view.tcl, extracted in the corner's own RC as in sign-off, "
                     "the partition's clock tree inside the arcs; " + ABSTRACT_NOTE))
    for level in LEVELS:
        source = (partition if level == "dbf_dish" else top) / "6_final.def"
        note = "from the routed DEF by scripts/handoff/extract.tcl, fill cells left out"
        if level == "lychee_dbf":
            note += "; u_dish0 to u_dish3 are dbf_dish instances, linked by its Liberty or its netlist"
        rows.append((f"netlist/{level}.v", level, "netlist", "-", source, note))
        for corner in CORNERS:
            scale = args.cap_scale[corner]
            note = (f"from the routed DEF by scripts/handoff/extract.tcl, the kit's rules with "
                    f"capacitance x {scale:g} as in sign-off")
            if level == "lychee_dbf":
                note += ("; " + ABSTRACT_NOTE.replace("flat timing", "the partitions' own wires are in "
                         f"dbf_dish_{corner}.spef (read_spef -path u_dishN), and flat timing"))
            rows.append((f"spef/{level}_{corner}.spef", level, "SPEF", corner, source, note))
        for mode in MODES:
            rows.append((f"sdc/{level}.{mode}.sdc", level, "SDC", mode, ROOT / "constraints" / f"{level}.{mode}.sdc",
                         "sources the sign-off command's sdc.tcl for at_mean_arrival, which gives -clock alone "
                         "until ::clock_tree_built is set"))
    rows.append(("pin_order.txt", "lychee_dbf", "pin order", "-", ROOT / "flow/lychee_dbf/pin_order.txt",
                 "written by flow/lychee_dbf/pin_order.py, read by the top's floorplan"))
    for name, (level, scope, what) in REPORTS.items():
        rows.append((f"reports/{name}.rpt", level, "report", scope,
                     f"{partition / '6_final.def'} {top / '6_final.def'}",
                     f"{what}; scripts/signoff_checks/{name}.py in sign-off's RC corners (wire capacitance x1.12 slow, x0.88 fast)"))
    return rows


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


def report_verdict(name, args):
    """A report's verdict; a failing one stands only under a pending row of its own."""
    path = args.out / "reports" / f"{name}.rpt"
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
    rows = [line.split()[0] for line in pending if line.startswith(f"{name}.")]
    if status != "1" or not verdict.startswith("FAIL") or not rows:
        fail(f"{name}: {verdict} (exit {status}) and no row of signoff/pending covers it")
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
    args = parser.parse_args()
    words = args.cap_scale.split()
    args.cap_scale = {corner: float(scale) for corner, scale in zip(words[::2], words[1::2])}
    if set(args.cap_scale) != set(CORNERS):
        fail(f"capacitance scale needs {', '.join(CORNERS)}: {args.cap_scale}")

    rows = entries(args)
    made = {"lef/lychee_dbf.lef"} | {row[0] for row in rows if row[2] in ("netlist", "SPEF", "report")}
    for name, level, view, scope, source, note in rows:
        target = args.out / name
        if name not in made:
            source = pathlib.Path(source)
            if not source.is_file() or source.stat().st_size == 0:
                fail(f"missing or empty source {source}")
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
        if not target.is_file() or target.stat().st_size == 0:
            fail(f"missing or empty hand-off file {target}")

    # Every SPEF carries its corner's capacitance unit
    for level in LEVELS:
        for corner in CORNERS:
            with open(args.out / "spef" / f"{level}_{corner}.spef") as stream:
                header = [next(stream) for _ in range(20)]
            units = [line.split()[1] for line in header if line.startswith("*C_UNIT")]
            if units != [f"{args.cap_scale[corner]:g}"]:
                fail(f"spef/{level}_{corner}.spef has capacitance unit {units}, not {args.cap_scale[corner]:g}")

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
        "# Generated by scripts/handoff/collect.py (make handoff); do not edit",
        f"# repository {commit}, written {now}",
        "# Corners: slow 1.08 V 125 C, typ 1.20 V 25 C, fast 1.32 V -40 C (SRAMs -55 C).",
        f"# SRAM models: {sram_models(args.sram)}",
        f"# trunk_report: {verdicts['trunk_report']}",
        f"# enable_report: {verdicts['enable_report']}",
        "file\tlevel\tview\tcorner or mode\tsource\tmodified (source)\tsha256\tnote",
    ]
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
        print(f"{name}: {verdict}")


if __name__ == "__main__":
    main()
