#!/usr/bin/env python3
"""clk_dsp trunk report at both corners: gate arrivals, gate delays and leaf insertion by region."""

import sys

import layout

GATE_WINDOW = (1.6, 2.0)
DISH_GATE_SPREAD = 0.15
INSERTION_MAX = 5.1
BLOCK_SKEW = 0.7
PARTITION_SKEW = 0.5
REGIONS = ("u_dish0", "u_dish1", "u_dish2", "u_dish3", "lms", "pack", "ungated")
DISH_GATES = ("u_cg_dish0", "u_cg_dish1", "u_cg_dish2", "u_cg_dish3")

# Earliest fast-corner gate arrival that each block's documents state; a new layout must
# not reach any gate sooner (Integration notes, section Open items)
FAST_GATE_FLOOR = {"released": 0.820, "square": 0.807}


def main():
    report = layout.Report("trunk_report")
    layout.parasitics([layout.PARTITION, layout.TOP], report)

    sessions = {}
    for corner in layout.CORNERS:
        lib = layout.partition_liberty(corner)
        if not lib.is_file():
            report.miss(f"missing partition timing view {lib}")
            report.finish()
        sessions[("gates", corner)] = ("openroad", "trunk_gates.tcl", layout.WORK / "logs" / f"trunk_gates_{corner}.log",
                                       {"CHECK_CORNER": corner, "CHECK_PARTITION_LIB": lib,
                                        "CHECK_PARTITION_LEF": layout.PARTITION_LEF})
        sessions[("leaves", corner)] = ("sta", "clock_leaves.tcl", layout.WORK / "logs" / f"clock_leaves_{corner}.log",
                                        {"CHECK_CORNER": corner})
    outputs = layout.run_all(sessions)
    if layout.failed(report, outputs, sessions):
        report.finish()

    report.line("arrivals midway between early and late; gates from the top with the partition's timing views and flat;")
    report.line("every leaf flat, each partition's netlist under its instance with its SPEF read by read_spef -path")
    for corner in layout.CORNERS:
        judge(report, corner, outputs[("gates", corner)], outputs[("leaves", corner)])
    report.finish()


def judge(report, corner, gates_text, leaves_text):
    report.line()
    report.line(f"corner {corner}")
    report.line("  gate          clock pin, top with partition views   flat    gate cell delay")

    top_gates = {fields[0]: fields for fields in layout.records(gates_text, "GATE")}
    flat_gates = {fields[0]: fields for fields in layout.records(leaves_text, "GATE")}
    if len(top_gates) != 6 or len(flat_gates) != 6:
        report.miss(f"{corner}: expected six gates, found {len(top_gates)} on the top and {len(flat_gates)} flat")
        return
    for gate, (_, cell, arrival, delay) in top_gates.items():
        flat_arrival = float(flat_gates[gate][2])
        report.line(f"  {gate:<12}  {cell:<20} {float(arrival):8.3f} ns       {flat_arrival:6.3f}  {float(delay):6.3f} ns")
    # No trunk meets the window at the fast corner (Specification, section Clock trunk
    # and budgets, Fast corner), so that miss stands with its figure
    for gate, (_, cell, arrival, _) in top_gates.items():
        values = (float(arrival), float(flat_gates[gate][2]))
        inside = all(GATE_WINDOW[0] <= value <= GATE_WINDOW[1] for value in values)
        cause = ", which the fast corner can't reach" if corner == "fast" and max(values) < GATE_WINDOW[0] else ""
        report.check(inside, f"{corner} {gate} clock pin reached at {values[0]:.3f} ns (top), {values[1]:.3f} ns (flat), "
                             f"window {GATE_WINDOW[0]} to {GATE_WINDOW[1]} ns{cause}")

    if corner == "fast":
        floor = FAST_GATE_FLOOR[layout.BLOCK]
        earliest = min(((min(float(arrival), float(flat_gates[gate][2])), gate)
                        for gate, (_, _, arrival, _) in top_gates.items()))
        report.check(earliest[0] >= floor, f"fast earliest gate {earliest[1]} reached at {earliest[0]:.3f} ns, "
                                           f"no sooner than the stated {floor:.3f} ns")

    dish_arrivals = [float(top_gates[gate][2]) for gate in DISH_GATES]
    spread = max(dish_arrivals) - min(dish_arrivals)
    report.line(f"  dish gate spread {spread:.3f} ns (budget {DISH_GATE_SPREAD} ns)")
    pins = [(fields[0], float(fields[1])) for fields in layout.records(gates_text, "PARTITION_PIN")]
    if len(pins) != 4:
        report.miss(f"{corner}: expected four partition clk_dsp pins, found {len(pins)}")
        return
    pin_times = [time for _, time in pins]
    report.line("  partition clk_dsp pins " + ", ".join(f"{name} {time:.3f}" for name, time in pins)
                + f" ns, spread {max(pin_times) - min(pin_times):.3f} ns (budget {DISH_GATE_SPREAD} ns)")

    leaves = {region: [] for region in REGIONS}
    for region, _, arrival in layout.records(leaves_text, "LEAF"):
        if region not in leaves:
            report.miss(f"{corner}: leaf in unknown region {region}")
            return
        leaves[region].append(float(arrival))
    report.line("  region     leaves   insertion min    max     skew")
    for region in REGIONS:
        times = leaves[region]
        if not times:
            report.miss(f"{corner}: no leaves in region {region}")
            continue
        report.line(f"  {region:<9} {len(times):6d}  {min(times):9.3f} {max(times):8.3f} {max(times) - min(times):8.3f} ns")
    every = [time for times in leaves.values() for time in times]
    if not every:
        return
    block_skew = max(every) - min(every)
    report.line(f"  block      {len(every):6d}  {min(every):9.3f} {max(every):8.3f} {block_skew:8.3f} ns")

    report.check(max(every) <= INSERTION_MAX, f"{corner} insertion {max(every):.3f} ns, at most {INSERTION_MAX} ns")
    report.check(block_skew <= BLOCK_SKEW, f"{corner} block skew {block_skew:.3f} ns, at most {BLOCK_SKEW} ns")
    for region in REGIONS[:4]:
        times = leaves[region]
        if times:
            skew = max(times) - min(times)
            report.check(skew <= PARTITION_SKEW, f"{corner} {region} skew {skew:.3f} ns, at most {PARTITION_SKEW} ns")


if __name__ == "__main__":
    sys.exit(main())
