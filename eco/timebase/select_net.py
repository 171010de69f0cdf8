#!/usr/bin/env python3
"""Nets of the count alone in the fan-in of the timebase's next_seconds and next_count flops,
in a structural netlist, widest first (Design review, N4)."""

import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|dbf_dish)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
REGISTER = re.compile(r"sg13g2_(s?df|dl[hl])|RM_|dbf_dish$")


def output_pins(liberty):
    outputs = collections.defaultdict(set)
    cell = None
    with open(liberty) as stream:
        text = stream.read()
    for match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)|\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^}]*?direction\s*:\s*"?(\w+)"?', text):
        if match.group(1):
            cell = match.group(1)
        elif match.group(3) == "output":
            outputs[cell].add(match.group(2))
    if not outputs:
        sys.exit(f"{liberty}: no output pins read")
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--show", type=int, default=5)
    parser.add_argument("--reach", type=int, default=63, help="flops that the select must reach")
    parser.add_argument("netlist")
    args = parser.parse_args()

    outputs = output_pins(args.liberty)
    with open(args.netlist) as stream:
        text = stream.read()
    cells = {}
    for match in CELL.finditer(text):
        pins = {pin.group(1): pin.group(2).strip() for pin in PIN.finditer(match.group(3))}
        cells[match.group(2).strip()] = (match.group(1), pins)
    if not cells:
        sys.exit(f"{args.netlist}: no cells read")

    driver = {}
    loads = collections.defaultdict(list)
    for name, (kind, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in outputs.get(kind, ()):
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))

    def register(name):
        return bool(REGISTER.match(cells[name][0]))

    def flops(base):
        found = {}
        for name in cells:
            match = re.match(rf"\\?u_control\.{base}\\?\[(\d+)\\?\]", name)
            if match and register(name):
                found[int(match.group(1))] = name
        if sorted(found) != list(range(32)):
            sys.exit(f"{args.netlist}: u_control.{base} is not 32 flops")
        return found

    count = set(flops("count").values())
    targets = list(flops("next_seconds").values()) + list(flops("next_count").values())

    memo = {}

    def sources(net):
        if net in memo:
            return memo[net]
        memo[net] = frozenset()
        source = driver.get(net)
        if not source:
            found = frozenset([f"port:{net}"])
        elif register(source[0]):
            found = frozenset([source[0]])
        else:
            kind, pins = cells[source[0]]
            found = frozenset().union(*[sources(n) for p, n in pins.items() if p not in outputs[kind]])
        memo[net] = found
        return found

    sys.setrecursionlimit(100000)
    reach = collections.Counter()
    for flop in targets:
        seen = set()
        stack = [cells[flop][1]["D"]]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = driver.get(net)
            if source and not register(source[0]):
                kind, pins = cells[source[0]]
                stack.extend(n for p, n in pins.items() if p not in outputs[kind])
        reach.update(seen)

    found = []
    for net, flops_reached in reach.items():
        source = driver.get(net)
        if not source or register(source[0]):
            continue
        nets_sources = sources(net)
        if nets_sources and nets_sources <= count:
            found.append((flops_reached, len(nets_sources), net))
    found.sort(reverse=True)
    if not found:
        print(f"{args.netlist}: no net of the count alone reaches the 64 flops")
        return 1
    print(f"{args.netlist}: nets of the count alone in the fan-in of the 64 next_seconds and next_count flops")
    print("flops  count bits  net  driver  loads")
    for flops_reached, bits, net in found[:args.show]:
        name, pin = driver[net]
        print(f"{flops_reached:5d}  {bits:10d}  {net}  {name} ({cells[name][0]})  {len(loads[net])}")
    widest = [item for item in found if item[:2] == found[0][:2]]
    if len(widest) != 1 or found[0][1] != len(count) or found[0][0] < args.reach:
        print(f"no single net of all 32 count bits reaches {args.reach} of the 64 flops")
        return 1
    print(f"select: {found[0][2]}, driven by {driver[found[0][2]][0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
