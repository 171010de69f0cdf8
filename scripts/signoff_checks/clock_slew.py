#!/usr/bin/env python3
"""Clock-path slew limits of the constraints, measured on the final layout where any is set."""

import re
import sys

import layout

LEVELS = (layout.TOP, layout.PARTITION)


def commands(path):
    """The SDC's commands, with continuation lines joined and comments dropped."""
    text = path.read_text()
    if not text.strip():
        raise ValueError(f"{path} is empty")
    text = re.sub(r"\\\n", " ", text)
    found = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        found.append(line)
    return found


def slew_limits(report):
    """{(level, mode): limit in ns} from every set_max_transition that covers clock paths."""
    expected = {layout.sdc(level, mode): (level, mode) for level in LEVELS for mode in layout.MODES}
    missing = [str(path) for path in expected if not path.is_file()]
    if missing:
        report.miss(f"constraints missing: {sorted(missing)}")
        report.finish()
    limits = {}
    for path in sorted(expected):
        try:
            lines = commands(path)
        except (OSError, ValueError) as error:
            report.miss(f"can't read {path}: {error}")
            continue
        settings = [line for line in lines if re.search(r"\bset_max_transition\b", line)]
        report.line(f"{path.relative_to(layout.ROOT) if path.is_relative_to(layout.ROOT) else path}: "
                    f"{len(lines)} commands, {len(settings)} set_max_transition")
        for line in settings:
            words = line.split()
            if words[0] != "set_max_transition":
                report.miss(f"{path.name}: set_max_transition inside another command, can't read: {line}")
                continue
            values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+(e-?[0-9]+)?", word)]
            if len(values) != 1:
                report.miss(f"{path.name}: can't read the limit of: {line}")
                continue
            if "-data_path" in words and "-clock_path" not in words:
                continue
            level, mode = expected[path]
            limit = float(values[0])
            limits[(level, mode)] = min(limit, limits.get((level, mode), limit))
            report.line(f"  clock-path limit {limit} ns: {line}")
    return limits


def main():
    report = layout.Report("clock_slew")
    limits = slew_limits(report)
    if report.misses:
        report.finish()
    if not limits:
        report.line("no constraint file limits the slew on clock paths, so there is nothing to measure")
        report.finish()

    # The whole block is measured flat, so a partition's own limit applies inside it too
    layout.parasitics(["dbf_dish", "lychee_dbf"], report)
    sessions = {}
    for mode in layout.MODES:
        limit = min(value for (level, each), value in limits.items() if each == mode) \
            if any(each == mode for _, each in limits) else None
        if limit is None:
            continue
        for corner in layout.CORNERS:
            sessions[(mode, corner)] = ("sta", "slews.tcl", layout.WORK / "logs" / f"slews_{mode}_{corner}.log",
                                        {"CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_CLOCK_SLEW_LIMIT": limit})
    outputs = layout.run_all(sessions)
    if layout.failed(report, outputs, sessions):
        report.finish()
    for (mode, corner), text in outputs.items():
        limit = sessions[(mode, corner)][3]["CHECK_CLOCK_SLEW_LIMIT"]
        figures = layout.records(text, "SLEW")
        if len(figures) != 1:
            report.miss(f"{mode} {corner}: no slew figures")
            continue
        pins, over, worst, pin = figures[0]
        report.line(f"{mode} {corner}: {pins} clock pins, worst {float(worst):.3f} ns at {pin}")
        for name, slew in layout.records(text, "OVER"):
            report.line(f"  over: {name} {float(slew):.3f} ns")
        report.check(over == "0", f"{mode} {corner}: {over} clock pins over {limit} ns")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
