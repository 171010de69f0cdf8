#!/usr/bin/env python3
"""The configuration bus's arrival at the partitions against the partition's input budgets."""

import os
import re
import sys

import layout

MARGIN = 0.1
PORTS = ("cfg_req", "cfg_we", "cfg_addr", "cfg_wdata")


def budgets(report):
    """Input budget of each configuration port in the partition's functional constraints."""
    folder = layout.pathlib.Path(os.environ.get("CHECK_CONSTRAINTS", layout.ROOT / "constraints"))
    text = (folder / "dbf_dish.func.sdc").read_text()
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


def main():
    report = layout.Report("config_arrival")
    layout.parasitics(["dbf_dish", "lychee_dbf"], report)
    session = {"slow": ("sta", "config_arrival.tcl", layout.WORK / "logs" / "config_arrival_slow.log", {})}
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
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
