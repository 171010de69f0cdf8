#!/usr/bin/env python3
"""A copy of a routed DEF with one more unconnected base cell joined to a net of its own."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True, help="instance with no connection in the DEF")
    parser.add_argument("--pin", required=True)
    parser.add_argument("source")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    if re.search(rf"\( {re.escape(args.cell)} ", text):
        sys.exit(f"{args.cell} already has a connection in {args.source}")
    if not re.search(rf"^\s*- {re.escape(args.cell)} ", text, re.M):
        sys.exit(f"{args.cell} is not a component of {args.source}")
    header = re.search(r"^NETS (\d+) ;", text, re.M)
    if not header:
        sys.exit(f"{args.source} has no NETS section")
    net = f"    - frozen_probe ( {args.cell} {args.pin} ) + USE SIGNAL ;"
    text = text[:header.start()] + f"NETS {int(header.group(1)) + 1} ;\n{net}" + text[header.end():]
    with open(args.copy, "w") as stream:
        stream.write(text)
    print(f"{args.copy}: {args.cell}/{args.pin} on net frozen_probe")


if __name__ == "__main__":
    main()
