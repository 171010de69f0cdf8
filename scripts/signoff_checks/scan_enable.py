#!/usr/bin/env python3
"""Settling of scan_en at every scan-enable pin of the whole hierarchy, both edges, slow corner."""

import argparse
import os
import sys
import time

import layout

# Each edge must settle within a test period less the tester's 40%
TEST_PERIOD = 40.0
TESTER_SHARE = 0.40

CORNER = "slow"
KINDS = {"flop": "scan flops", "regional": "regional gates", "bank": "bank gates"}
EDGES = ("rise", "fall")
EXAMPLES = 5


def chain_flops():
    """Scan flops of the whole block: the top's own and four times the partition's. The
    block's are fixed here (release 1.9: 6,679 and 5,679), and the derivative's come from
    the flow's stitch logs, since its spare clusters differ from the block's."""
    if layout.BLOCK == "released":
        return 29395
    sys.path.insert(0, str(layout.ROOT / "scripts"))
    import scan_shift
    try:
        top = scan_shift.flow_chains(layout.BUILD, layout.TOP)["chains"].values()
        partition = scan_shift.flow_chains(layout.BUILD, layout.PARTITION)["chains"].values()
    except scan_shift.CheckError as error:
        print(f"ERROR no scan flop count for the expected pins: {error}")
        sys.exit(2)
    return sum(chain["flops"] for chain in top) + 4 * sum(chain["flops"] for chain in partition)


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bound", type=float,
                        default=float(os.environ.get("SCAN_ENABLE_BOUND", TEST_PERIOD * (1.0 - TESTER_SHARE))),
                        help="latest arrival allowed at each edge, ns")
    parser.add_argument("--mode", default=os.environ.get("SCAN_ENABLE_MODE", "shift"),
                        help="mode whose SDC gives the drivers, loads and derates")
    parser.add_argument("--flops", type=int, default=int(os.environ.get("SCAN_ENABLE_FLOPS", 0)) or chain_flops())
    parser.add_argument("--regional-gates", type=int, default=int(os.environ.get("SCAN_ENABLE_REGIONAL_GATES", "6")))
    parser.add_argument("--bank-gates", type=int, default=int(os.environ.get("SCAN_ENABLE_BANK_GATES", "8")))
    return parser.parse_args()


def parse(text, report):
    """Pins by kind, arrivals by edge and pin, and registers without a scan-enable pin."""
    pins = {}
    arrivals = {edge: {} for edge in EDGES}
    unscanned = []
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0] not in ("PIN", "ARRIVAL", "UNSCANNED"):
            continue
        try:
            if fields[0] == "PIN" and len(fields) == 4:
                pins[fields[2]] = fields[1]
            elif fields[0] == "ARRIVAL" and len(fields) == 4 and fields[1] in EDGES:
                edge, pin, value = fields[1], fields[2], float(fields[3])
                arrivals[edge][pin] = max(value, arrivals[edge].get(pin, value))
            elif fields[0] == "UNSCANNED" and len(fields) == 3:
                unscanned.append(fields[1:])
            else:
                raise ValueError
        except ValueError:
            report.miss(f"unparsed line: {line}")
    return pins, arrivals, unscanned


def main():
    options = arguments()
    report = layout.Report("scan_enable")
    layout.parasitics([layout.PARTITION, layout.TOP], report)

    log = layout.WORK / "logs" / f"scan_enable_{options.mode}_{CORNER}.log"
    sessions = {CORNER: ("sta", "scan_enable.tcl", log, {"CHECK_CORNER": CORNER, "CHECK_MODE": options.mode})}
    start = time.monotonic()
    outputs = layout.run_all(sessions)
    if layout.failed(report, outputs, sessions):
        report.finish()
    report.line(f"timing session {time.monotonic() - start:.0f} s, log {log}")
    report.line(f"{CORNER} corner, {options.mode} SDC with scan_en free and test_mode 1, "
                f"bound {options.bound:.3f} ns from the port edge at 0 ns")

    pins, arrivals, unscanned = parse(outputs[CORNER], report)
    expected = {"flop": options.flops, "regional": options.regional_gates, "bank": options.bank_gates}

    # Counts per kind
    report.line()
    report.line("kind            pins  expected  latest rise ns  latest fall ns")
    for kind, title in KINDS.items():
        members = [pin for pin, pin_kind in pins.items() if pin_kind == kind]
        latest = []
        for edge in EDGES:
            values = [arrivals[edge][pin] for pin in members if pin in arrivals[edge]]
            latest.append(f"{max(values):14.3f}" if values else f"{'-':>14}")
        report.line(f"{title:<14} {len(members):5d} {expected[kind]:9d}  {latest[0]}  {latest[1]}")
        if len(members) != expected[kind]:
            report.miss(f"{len(members)} {title}, {expected[kind]} expected")
    others = sorted(pin for pin, kind in pins.items() if kind not in KINDS)
    if others:
        report.miss(f"{len(others)} scan-enable pins on cells that are neither registers nor clock gates, "
                    f"such as {others[:EXAMPLES]}")
    if unscanned:
        report.line(f"registers without a scan-enable pin, macros aside: {len(unscanned)}, "
                    f"such as {[name for name, _ in unscanned[:EXAMPLES]]}")

    # Latest arrival per edge
    report.line()
    report.line("edge  latest ns  pin")
    for edge in EDGES:
        unreached = sorted(pin for pin in pins if pin not in arrivals[edge])
        if unreached:
            report.miss(f"{edge}: {len(unreached)} scan-enable pins not reached by scan_en, such as {unreached[:EXAMPLES]}")
        strangers = sorted(pin for pin in arrivals[edge] if pin not in pins)
        if strangers:
            report.miss(f"{edge}: arrivals at {len(strangers)} pins that are not scan-enable pins, "
                        f"such as {strangers[:EXAMPLES]}")
        if not arrivals[edge]:
            report.miss(f"{edge}: no arrival at any scan-enable pin")
            continue
        pin = max(arrivals[edge], key=arrivals[edge].get)
        latest = arrivals[edge][pin]
        report.line(f"{edge:<5} {latest:9.3f}  {pin} ({KINDS.get(pins.get(pin), 'unknown kind')})")
        report.check(latest <= options.bound, f"{edge}: latest arrival {latest:.3f} ns, bound {options.bound:.3f} ns")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
