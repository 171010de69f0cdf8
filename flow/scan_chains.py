#!/usr/bin/env python3
"""Length of each scan chain of a stitched layout, traced through its DEF from scan_in to scan_out."""

import argparse
import re
import sys

# Cells a chain may pass through, with their input and output pins
PASS_CELL = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
FLOP_CELL = re.compile(r"sg13g2_sdf\w+$")


def read(path):
    masters = {}
    nets = {}
    pins = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS"):
                section = word
                continue
            if word == "END":
                section = None
                continue
            if section not in ("COMPONENTS", "NETS"):
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                if found:
                    masters[found.group(1).replace("\\", "")] = found.group(2)
            else:
                found = re.match(r"\s*-\s+(\S+)", text)
                if not found:
                    continue
                name = found.group(1).replace("\\", "")
                members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)]
                nets[name] = members
                for member in members:
                    pins[member] = name
    return masters, nets, pins


def next_stage(net, index, masters, nets, pins, depth=0):
    """The scan-data input or scan_out that a net reaches through buffers, and the buffers passed."""
    found = []
    for inst, pin in nets[net]:
        if inst == "PIN" and pin == f"scan_out[{index}]":
            found.append(("out", None, 0))
        elif inst != "PIN" and pin == "SCD" and FLOP_CELL.match(masters[inst]):
            found.append(("flop", inst, 0))
    if found or depth >= 8:
        return found
    for inst, pin in nets[net]:
        if inst != "PIN" and pin == "A" and PASS_CELL.match(masters[inst]) and (inst, "X") in pins:
            found += [(kind, target, hops + 1)
                      for kind, target, hops in next_stage(pins[(inst, "X")], index, masters, nets, pins, depth + 1)]
    return found


def trace(index, masters, nets, pins):
    net = pins.get(("PIN", f"scan_in[{index}]"))
    if net is None:
        raise SystemExit(f"scan_in[{index}] has no net")
    flops = 0
    for _ in range(100000):
        found = next_stage(net, index, masters, nets, pins)
        if len(found) != 1:
            raise SystemExit(f"chain {index}: net {net} reaches {len(found)} scan inputs")
        kind, inst, _ = found[0]
        if kind == "out":
            return flops
        flops += 1
        net = pins.get((inst, "Q"))
        if net is None:
            raise SystemExit(f"chain {index}: {inst} drives no net")
    raise SystemExit(f"chain {index} does not end")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, required=True)
    arguments = parser.parse_args()
    masters, nets, pins = read(arguments.def_file)
    print(" ".join(str(trace(index, masters, nets, pins)) for index in range(arguments.chains)))


if __name__ == "__main__":
    sys.exit(main())
