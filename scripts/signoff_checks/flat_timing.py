#!/usr/bin/env python3
"""Flat timing of the top with its four partitions, in every mode and corner."""

import sys

import layout


def main():
    report = layout.Report("flat_timing")
    layout.parasitics([layout.PARTITION, layout.TOP], report)

    sessions = {(mode, corner): ("sta", "flat.tcl", layout.WORK / "logs" / f"flat_{mode}_{corner}.log",
                                 {"CHECK_MODE": mode, "CHECK_CORNER": corner})
                for mode in layout.MODES for corner in layout.CORNERS}
    outputs = layout.run_all(sessions)
    if layout.failed(report, outputs, sessions):
        report.finish()

    report.line("mode   corner clock    check  WNS ns     TNS ns  failing endpoints")
    for (mode, corner), text in outputs.items():
        annotation = layout.records(text, "ANNOTATION")
        if len(annotation) != 1:
            report.miss(f"{mode} {corner}: no parasitic annotation count")
        elif annotation[0][0] != "0":
            names = [fields[0] for fields in layout.records(text, "UNANNOTATED")][:5]
            report.miss(f"{mode} {corner}: {annotation[0][0]} loaded nets without parasitics, such as {names}")
        slacks = layout.records(text, "SLACK")
        if not slacks:
            report.miss(f"{mode} {corner}: no clocks timed")
        for clock, check, wns, tns, failing in slacks:
            if wns == "none":
                report.miss(f"{mode} {corner} {clock} {check}: no timed paths")
                continue
            report.line(f"{mode:<6} {corner:<6} {clock:<8} {check:<6} {float(wns):7.3f} {float(tns):10.3f} {int(failing):8d}")
            if float(wns) < 0.0:
                report.miss(f"{mode} {corner} {clock} {check} WNS {float(wns):.3f} ns, TNS {float(tns):.3f} ns")
    report.finish()


if __name__ == "__main__":
    sys.exit(main())
