#!/usr/bin/env python3
"""Print the top's die and core areas from the partition's abstract: outline.py LEF STRIP CHANNEL SPINE."""
import re
import sys
from decimal import Decimal

SITE = Decimal("0.48")
ROW = Decimal("3.78")
MARGIN_X = 10 * SITE
MARGIN_Y = ROW


def partition_size(lef):
    with open(lef) as text:
        for line in text:
            match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
            if match:
                return Decimal(match.group(1)), Decimal(match.group(2))
    sys.exit(f"outline.py: no SIZE in {lef}")


def main():
    width, height = partition_size(sys.argv[1])
    strip, channel, spine = (Decimal(value) for value in sys.argv[2:5])
    if width % SITE or spine % SITE or height % ROW or strip % ROW or channel % ROW:
        sys.exit("outline.py: widths must be whole sites and heights whole rows")

    # Two partitions and the spine across, the strip, two partitions and the channel up
    core_width = 2 * width + spine
    core_height = strip + 2 * height + channel
    die = (0, 0, core_width + 2 * MARGIN_X, core_height + 2 * MARGIN_Y)
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    print(" ".join(f"{value:.2f}" for value in die + core))


if __name__ == "__main__":
    main()
