#!/usr/bin/env python3
"""Regional gate enables: setup at slow, hold at slow and fast, in every mode."""

import sys

import layout

GATES = ("u_cg_dish0", "u_cg_dish1", "u_cg_dish2", "u_cg_dish3", "u_cg_lms", "u_cg_pack")
CHECKS = {("slow", "max"): "setup", ("slow", "min"): "hold", ("fast", "min"): "hold"}


def main():
    report = layout.Report("enable_report")
    layout.parasitics([layout.TOP], report)

    sessions = {}
    for mode in layout.MODES:
        for corner in layout.CORNERS:
            sessions[(mode, corner)] = ("openroad", "enables.tcl", layout.WORK / "logs" / f"enables_{mode}_{corner}.log",
                                        {"CHECK_MODE": mode, "CHECK_CORNER": corner,
                                         "CHECK_PARTITION_LIB": layout.partition_liberty(corner),
                                         "CHECK_PARTITION_LEF": layout.PARTITION_LEF})
    outputs = layout.run_all(sessions)
    if layout.failed(report, outputs, sessions):
        report.finish()

    report.line("mode   corner check  gate         slack ns  enable flop")
    for mode in layout.MODES:
        for corner in layout.CORNERS:
            found = {(fields[0], fields[2]): fields for fields in layout.records(outputs[(mode, corner)], "ENABLE")}
            for (check_corner, side), check in CHECKS.items():
                if check_corner != corner:
                    continue
                for gate in GATES:
                    fields = found.get((gate, side))
                    if fields is None:
                        report.miss(f"{mode} {corner} {check} {gate}: no line in the session's output")
                        continue
                    _, pin, _, slack, launch, starts, registered = fields
                    if slack == "none":
                        report.miss(f"{mode} {corner} {check} {gate}: no timed path to {pin}")
                        continue
                    report.line(f"{mode:<6} {corner:<6} {check:<6} {gate:<12} {float(slack):8.3f}  {launch}")
                    if float(slack) < 0.0:
                        report.miss(f"{mode} {corner} {check} {gate} slack {float(slack):.3f} ns")
                    if registered != "1" or starts != "1":
                        report.miss(f"{mode} {corner} {gate} enable not launched by one register "
                                    f"({starts} startpoints, worst from {launch})")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
