#!/usr/bin/env python3
"""The configuration bus's arrival at the partitions against the partition's input budgets."""

import math
import os
import re
import shutil
import sys

import layout

MARGIN = 0.1
PORTS = ("cfg_req", "cfg_we", "cfg_addr", "cfg_wdata")

# The tree stage and a top routed elsewhere also give budgets by the rule of the Interface specification, section Port budgets
STAGE = os.environ.get("CONFIG_ARRIVAL_STAGE", "final")
RULE_PORTS = PORTS
RULE_STEP = 0.05


def sdc_text(path):
    """A constraint file's text with the files that it sources beside itself put in place,
    so that a later budget overrides an earlier one."""
    source = re.compile(r"^source \[file join \[file dirname \[info script\]\] (\S+)\]$", re.M)
    text = path.read_text()
    return source.sub(lambda match: sdc_text(path.parent / match.group(1)), text)


def budgets(report):
    """Input budget of each configuration port in the partition's functional constraints."""
    text = sdc_text(layout.sdc(layout.PARTITION, "func"))
    general = re.search(r"set dsp_budget \[expr \{([0-9.]+) \* ([0-9.]+)\}\]", text)
    if not general or "cfg_req cfg_we cfg_addr* cfg_wdata*" not in text:
        report.miss("the partition's constraints have no clk_dsp input budget over the configuration ports")
        report.finish()
    found = {port: float(general.group(1)) * float(general.group(2)) for port in PORTS}
    for value, pattern in re.findall(r"^set_input_delay \{\*\}\$dsp -max ([0-9.]+) \[get_ports (\S+)\]$", text, re.M):
        port = pattern.rstrip("*")
        if port not in found:
            report.miss(f"unparsed configuration budget for {pattern}")
            continue
        found[port] = float(value)
    return found


def rule_budget(arrival):
    """Latest arrival plus the margin, rounded up to the next budget step."""
    return math.ceil(round((arrival + MARGIN) / RULE_STEP, 6)) * RULE_STEP


def tree_stage(report):
    """The top's tree-stage database with the four partitions from a routed partition
    layout, release 1.4's by default, in a work folder of their own, which is returned."""
    if not os.environ.get("CONFIG_ARRIVAL_TOP"):
        report.miss("no top build folder: CONFIG_ARRIVAL_TOP is not set")
        report.finish()
    top = layout.ROOT / os.environ["CONFIG_ARRIVAL_TOP"]
    views = layout.ROOT / os.environ.get("CONFIG_ARRIVAL_VIEWS", "build/release_1.4")
    database = top / "results" / "4_cts.odb"
    partition = layout.ROOT / os.environ.get("CONFIG_ARRIVAL_PARTITION_DEF", views / f"{layout.PARTITION}.def")
    liberty = layout.ROOT / os.environ.get("CONFIG_ARRIVAL_PARTITION_LIB", views / f"{layout.PARTITION}_slow.lib")
    for path in (database, partition, liberty):
        if not path.is_file() or path.stat().st_size == 0:
            report.miss(f"missing or empty input {path}")
    tool = os.environ.get("CHECK_LAYOUT_EXE", "")
    if not tool or not shutil.which(tool):
        report.miss(f"no layout tool to read the top's database: CHECK_LAYOUT_EXE is '{tool}'")
    if report.misses:
        report.finish()

    report.line(f"top at its tree stage: {database}")
    report.line(f"partitions: {partition}")
    work = layout.WORK / f"tree_{top.resolve().name}"
    layout.parasitics([layout.PARTITION], report, sources={layout.PARTITION: partition}, work=work)
    values = {"CHECK_WORK": work, "CHECK_TREE_DATABASE": database, "CHECK_PARTITION_LIB": liberty}
    session = {"estimate": (tool, "config_arrival.tcl", work / "logs" / "config_arrival_estimate.log", values)}
    outputs = layout.run_all(session)
    if layout.failed(report, outputs, session):
        report.finish()
    report.line(f"parasitics {layout.TOP} slow: {(work / layout.TOP / 'slow.source').read_text().strip()}")
    return work


def routed_elsewhere(report):
    """A routed top from another build folder with the partitions of another routed layout,
    release 1.4's by default, extracted in a work folder of their own, which is returned."""
    if not os.environ.get("CONFIG_ARRIVAL_TOP"):
        report.miss("no top build folder: CONFIG_ARRIVAL_TOP is not set")
        report.finish()
    top = layout.ROOT / os.environ["CONFIG_ARRIVAL_TOP"]
    views = layout.ROOT / os.environ.get("CONFIG_ARRIVAL_VIEWS", "build/release_1.4")
    partition = layout.ROOT / os.environ.get("CONFIG_ARRIVAL_PARTITION_DEF", views / f"{layout.PARTITION}.def")
    sources = {layout.PARTITION: partition, layout.TOP: top / "results" / "6_final.def"}
    for path in sources.values():
        if not path.is_file() or path.stat().st_size == 0:
            report.miss(f"missing or empty input {path}")
    if report.misses:
        report.finish()
    report.line(f"top routed: {sources[layout.TOP]}")
    report.line(f"partitions: {sources[layout.PARTITION]}")
    work = layout.WORK / f"routed_{top.resolve().name}"
    layout.parasitics([layout.PARTITION, layout.TOP], report, sources=sources, work=work)
    return work


def main():
    if STAGE == "routed":
        report = layout.Report("config_arrival routed elsewhere")
        work = routed_elsewhere(report)
    elif STAGE == "tree":
        report = layout.Report("config_arrival tree stage")
        work = tree_stage(report)
    elif STAGE == "final":
        report = layout.Report("config_arrival")
        work = layout.WORK
        layout.parasitics([layout.PARTITION, layout.TOP], report)
    else:
        report = layout.Report("config_arrival")
        report.miss(f"CONFIG_ARRIVAL_STAGE is {STAGE}, not final, tree or routed")
        report.finish()
    values = {"CHECK_WORK": work, "CHECK_TREE_DATABASE": ""}
    session = {"slow": ("sta", "config_arrival.tcl", work / "logs" / "config_arrival_slow.log", values)}
    outputs = layout.run_all(session)
    if layout.failed(report, outputs, session):
        report.finish()
    text = outputs["slow"]

    means = {index: float(mean) for index, mean, count in layout.records(text, "MEAN")}
    latest = {port: (None, None, None) for port in PORTS}
    for index, name, arrival in layout.records(text, "ARRIVAL"):
        port = re.sub(r"\[\d+\]$", "", name)
        if port not in latest or index not in means:
            report.miss(f"unparsed arrival {index} {name}")
            continue
        relative = float(arrival) - means[index]
        if latest[port][0] is None or relative > latest[port][0]:
            latest[port] = (relative, index, name)

    limit = budgets(report)
    report.line("mean clk_dsp arrival at slow, partitions 0 to 3: "
                + ", ".join(f"{means[index]:.3f}" for index in sorted(means)) + " ns")
    report.line("port        latest ns  dish  pin            budget ns  margin ns")
    for port in PORTS:
        relative, index, name = latest[port]
        if relative is None:
            report.miss(f"{port}: no arrival read")
            continue
        report.line(f"{port:<11} {relative:9.3f}  {index:>4}  {name:<14} {limit[port]:9.3f}  {limit[port] - relative:9.3f}")
        report.check(relative + MARGIN <= limit[port] + 1e-6,
                     f"{port}: latest arrival {relative:.3f} ns plus {MARGIN} ns within the budget {limit[port]:.3f} ns")
    if STAGE in ("tree", "routed"):
        report.line(f"budgets by the rule, latest arrival plus {MARGIN} ns rounded up to {RULE_STEP} ns:")
        for port in RULE_PORTS:
            relative = latest[port][0]
            if relative is not None:
                report.line(f"{port:<11} {rule_budget(relative):9.2f} ns, now {limit[port]:.3f} ns")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
