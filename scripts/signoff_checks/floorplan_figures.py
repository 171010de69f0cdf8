#!/usr/bin/env python3
"""Partition utilization, channels between partitions and TopMetal2 spacing of the top."""

import itertools
import os
import subprocess
import sys

import layout

UTILIZATION_PCT = 52.0
CHANNEL_UM = 40.0


def main():
    report = layout.Report("floorplan_figures")
    dish = layout.layout(layout.PARTITION, report)
    top = layout.layout(layout.TOP, report)

    sessions = {level: ("openroad", "floorplan.tcl", layout.WORK / "logs" / f"floorplan_{level}.log",
                        {"CHECK_LEVEL": level, "CHECK_DEF": path, "CHECK_PARTITION_LEF": layout.PARTITION_LEF})
                for level, path in ((layout.PARTITION, dish), (layout.TOP, top))}
    outputs = layout.run_all(sessions)
    if layout.failed(report, outputs, sessions):
        report.finish()

    utilization(report, outputs[layout.PARTITION], dish)
    channels(report, outputs[layout.TOP], top)
    spacing(report, top)
    report.finish()


def box_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlap(first, second):
    return (max(first[0], second[0]), max(first[1], second[1]), min(first[2], second[2]), min(first[3], second[3]))


def utilization(report, text, path):
    core = [tuple(map(float, fields)) for fields in layout.records(text, "CORE")]
    cells = layout.records(text, "CELLS")
    if len(core) != 1 or len(cells) != 1:
        report.miss(f"{layout.PARTITION}: no core or cell figures from {path}")
        return
    core = core[0]
    count, cell_area, fill = int(cells[0][0]), float(cells[0][1]), int(cells[0][2])
    macros = [(fields[0], tuple(map(float, fields[2:6]))) for fields in layout.records(text, "BLOCK")]
    macro_area = sum(box_area(overlap(box, core)) for _, box in macros)
    free = box_area(core) - macro_area
    percent = 100.0 * cell_area / free
    report.line(f"partition {path.relative_to(layout.ROOT)}: core {box_area(core):.0f} um2, "
                f"{len(macros)} macros {macro_area:.0f} um2, {count} cells {cell_area:.0f} um2 ({fill} fill cells left out)")
    report.check(percent <= UTILIZATION_PCT, f"partition utilization {percent:.2f}%, at most {UTILIZATION_PCT}%")


def channels(report, text, path):
    blocks = [(fields[0], fields[1], tuple(map(float, fields[2:6]))) for fields in layout.records(text, "BLOCK")]
    partitions = {name: box for name, master, box in blocks if master == layout.PARTITION}
    macros = [box for name, master, box in blocks if master != layout.PARTITION]
    if len(partitions) != 4:
        report.miss(f"top: expected four partitions in {path}, found {len(partitions)}")
        return
    report.line("top " + str(path.relative_to(layout.ROOT)) + ": "
                + ", ".join(f"{name} ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"
                            for name, box in sorted(partitions.items())))

    # Gaps between partitions that face each other with nothing between them. Gaps
    # across one column boundary join into one region, as the spine does.
    columns = {}
    for (first, a), (second, b) in itertools.combinations(sorted(partitions.items()), 2):
        if min(a[2], b[2]) > max(a[0], b[0]) and (a[3] <= b[1] or b[3] <= a[1]):
            low, high = (a, b) if a[3] <= b[1] else (b, a)
            region = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
            gap(report, f"{first} and {second}, across", region, region[3] - region[1], macros)
        elif min(a[3], b[3]) > max(a[1], b[1]) and (a[2] <= b[0] or b[2] <= a[0]):
            left, right = (a, b) if a[2] <= b[0] else (b, a)
            key = (left[2], right[0])
            span = (max(a[1], b[1]), min(a[3], b[3]))
            entry = columns.setdefault(key, [span[0], span[1], []])
            entry[0] = min(entry[0], span[0])
            entry[1] = max(entry[1], span[1])
            entry[2].append(f"{first} and {second}")
    for (x_low, x_high), (y_low, y_high, pairs) in columns.items():
        region = (x_low, y_low, x_high, y_high)
        gap(report, " / ".join(pairs) + ", beside", region, x_high - x_low, macros)


def gap(report, name, region, width, macros):
    inside = [box for box in macros if box_area(overlap(box, region)) > 0.0]
    if inside:
        report.line(f"gap {name}: {width:.2f} um, holds {len(inside)} macros, so it is no plain channel")
    else:
        report.check(width <= CHANNEL_UM, f"channel {name}: {width:.2f} um, at most {CHANNEL_UM} um")


def spacing(report, top):
    platform = layout.FLOW_HOME / "platforms/ihp-sg13g2"
    sram = layout.PDK_ROOT / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    source = layout.TOP_GDS
    if not source.is_file():
        report.miss(f"top GDS {source} missing, TopMetal2 measured on {top.name} instead")
        source = top
    lefs = [platform / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_stdcell.lef",
            sram / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef", sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
            layout.PARTITION_LEF]
    python = os.environ.get("PYTHON_EXE", "python3")
    command = [python, str(layout.HERE / "tm2_spacing.py"), str(source), str(platform / "sg13g2.map")] + [str(lef) for lef in lefs]
    result = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    lines = [line for line in result.stdout.splitlines() if line.startswith("TM2 ")]
    for line in lines:
        report.line(line)
    counts = [line.split()[-1] for line in lines if line.startswith("TM2 violations ")]
    if result.returncode != 0 or "DONE" not in result.stdout.splitlines() or len(counts) != 1:
        report.miss(f"TopMetal2 spacing did not run: {(result.stdout + result.stderr).strip().splitlines()[-3:]}")
        return
    report.check(counts[0] == "0", f"TopMetal2 TM2.bR: {counts[0]} places under 5 um")


if __name__ == "__main__":
    sys.exit(main())
