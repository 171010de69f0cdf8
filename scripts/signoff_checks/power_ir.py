#!/usr/bin/env python3
"""Power of the block at the workload and static IR drop of both levels together, from sign-off's figures."""

import json
import os
import pathlib
import sys

import layout

# Release 1.3's figure, which every later layout of the block keeps (Architecture, Square
# derivative, Targets)
POWER_MW = 289.0
# The drops of the levels add, and the requirement's 3% per rail is shared between them
IR_DROP_PCT = 3.0

SIGNOFF = pathlib.Path(os.environ.get("CHECK_SIGNOFF_OUT", layout.BUILD / "signoff"))


def figures(level, report):
    path = SIGNOFF / level / "report.json"
    try:
        run = json.loads(path.read_text())
        values = run["figures"]
        found = {name: float(values[name]) for name in ("power_mw", "macro_power_mw", "ir_drop_pct")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        report.miss(f"{level}: no power and IR drop figures in {path}: {error!r}")
        return None
    report.line(f"{level}: {path}, verdict {run.get('verdict')}, power {found['power_mw']:.2f} mW "
                f"(macros and partitions {found['macro_power_mw']:.2f} mW), static IR drop {found['ir_drop_pct']:.3f}%")
    return found


def main():
    report = layout.Report("power_ir")
    partition = figures(layout.PARTITION, report)
    top = figures(layout.TOP, report)
    if partition is None or top is None:
        report.finish()

    # The top's run counts each partition through its timing view's power, so its figure is
    # the block's
    report.line(f"partitions: 4 x {partition['power_mw']:.2f} = {4 * partition['power_mw']:.2f} mW from the "
                f"partition's own run")
    report.check(top["power_mw"] <= POWER_MW, f"block power at the workload {top['power_mw']:.2f} mW, "
                                              f"at most {POWER_MW} mW")
    drop = partition["ir_drop_pct"] + top["ir_drop_pct"]
    report.check(drop <= IR_DROP_PCT, f"static IR drop of both levels {partition['ir_drop_pct']:.3f}% + "
                                      f"{top['ir_drop_pct']:.3f}% = {drop:.3f}%, at most {IR_DROP_PCT}%")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
