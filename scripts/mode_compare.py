#!/usr/bin/env python3
"""Endpoint slacks of each timing mode against func, from a sign-off run's timing folder."""

import argparse
import pathlib
import sys

KINDS = ("setup", "hold", "recovery", "removal", "output setup", "output hold")


def slacks(path):
    """{kind: {endpoint: (slack, startpoint)}}, the worst per endpoint."""
    found = {}
    if not path.is_file():
        sys.exit(f"no timing table {path}")
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            sys.exit(f"unparsed line in {path}: {line}")
        _, _, kind, _, slack, endpoint, start = fields
        table = found.setdefault(kind, {})
        if endpoint not in table or float(slack) < table[endpoint][0]:
            table[endpoint] = (float(slack), start)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="the run's timing folder")
    parser.add_argument("--modes", nargs="+", default=["shift", "capture", "atspeed"])
    parser.add_argument("--corners", nargs="+", default=["slow_1p08V_125C", "fast_1p32V_m40C"])
    parser.add_argument("--tolerance", type=float, default=0.005, help="ns")
    parser.add_argument("--show", type=int, default=3)
    args = parser.parse_args()

    for corner in args.corners:
        base = slacks(args.timing / "func" / corner / "sta.tsv")
        for mode in args.modes:
            other = slacks(args.timing / mode / corner / "sta.tsv")
            print(f"{mode} against func, {corner}")
            for kind in KINDS:
                ours = other.get(kind, {})
                theirs = base.get(kind, {})
                if not ours and not theirs:
                    continue
                worst = min(ours.items(), key=lambda item: item[1][0]) if ours else None
                only_ours = [name for name in ours if name not in theirs]
                only_theirs = [name for name in theirs if name not in ours]
                moved = [(ours[name][0] - theirs[name][0], name) for name in ours if name in theirs
                         and abs(ours[name][0] - theirs[name][0]) > args.tolerance]
                text = (f"  {kind:<13} endpoints {len(ours):6d} (func {len(theirs):6d}), only here {len(only_ours):5d}, "
                        f"only in func {len(only_theirs):5d}, slack moved > {args.tolerance * 1000:.0f} ps {len(moved):5d}")
                print(text)
                if worst:
                    name, (slack, start) = worst
                    print(f"    worst {slack:+.3f} ns: {start} to {name}")
                if theirs:
                    name, (slack, start) = min(theirs.items(), key=lambda item: item[1][0])
                    print(f"    func's worst {slack:+.3f} ns: {start} to {name}")
                for name in sorted(only_ours, key=lambda name: ours[name][0])[:args.show]:
                    print(f"    only here {ours[name][0]:+.3f} ns: {ours[name][1]} to {name}")
                for delta, name in sorted(moved, key=lambda item: ours[item[1]][0])[:args.show]:
                    print(f"    moved by {delta:+.3f} ns to {ours[name][0]:+.3f} ns: {ours[name][1]} to {name}")


if __name__ == "__main__":
    main()
