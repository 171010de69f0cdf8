#!/usr/bin/env python3
"""Which values of the test pins a partition timing view holds, read from its constraint arcs."""

import argparse
import pathlib
import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)')


def constraint_arcs(path):
    """{pin: sorted list of 'type/related'} for the setup and hold arcs of each input pin."""
    arcs = {}
    pin = None
    related = None
    for line in path.read_text().splitlines():
        match = PIN.match(line)
        if match:
            pin = match[1]
            arcs.setdefault(pin, set())
            continue
        match = RELATED.match(line)
        if match:
            related = match[1]
            continue
        match = TYPE.match(line)
        if match and pin is not None and match[1] in ("setup_rising", "hold_rising"):
            if related is None:
                sys.exit(f"{path}: a {match[1]} arc of {pin} without related_pin")
            arcs[pin].add(f"{match[1]}/{related}")
    return {pin: sorted(found) for pin, found in arcs.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="+", type=pathlib.Path)
    args = parser.parse_args()
    for view in args.views:
        if not view.is_file() or view.stat().st_size == 0:
            sys.exit(f"missing or empty view {view}")
        arcs = constraint_arcs(view)
        for pin in ("scan_en", "test_mode"):
            if pin not in arcs:
                sys.exit(f"{view}: no pin {pin}")
        scan_inputs = sorted(pin for pin in arcs if pin.startswith("scan_in["))
        if not scan_inputs:
            sys.exit(f"{view}: no scan_in pins")
        print(view)
        for pin in ["scan_en", "test_mode", "rst_dsp_n", "rst_pkt_n"] + scan_inputs:
            print(f"  {pin:<12} {', '.join(arcs.get(pin, [])) or 'no setup or hold arc'}")
        # A pin held by case analysis in the view's session has no arcs; scan_in reaches only
        # the scan flops' scan data pins, which scan_en 0 blocks
        scan_en_free = bool(arcs["scan_en"])
        test_mode_free = bool(arcs["test_mode"])
        shift_paths = all(arcs[pin] for pin in scan_inputs)
        held = [name for name, free in (("scan_en", scan_en_free), ("test_mode", test_mode_free)) if not free]
        if held:
            print(f"  holds one value of {' and '.join(held)}: the pins had no arcs, so case analysis held them")
        else:
            print("  holds the arcs of both values of scan_en and test_mode: both pins have setup and hold arcs")
        print(f"  shift paths (scan_in to the scan flops): {'present' if shift_paths else 'absent'}")


if __name__ == "__main__":
    main()
