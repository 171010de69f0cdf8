#!/usr/bin/env python3
"""Writes the tolerance probe's two cases into the folder given, for the seeds given."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "cases"))

import generate  # noqa: E402


def tolerance_case(name, sweep_seeds, bounded_seed):
    """All four dishes streaming and the output on, then one back-pressure pattern."""
    case = generate.Case(name, watchdog_us=1000)
    generate.standard_setup(case)
    case.start_streams(0xF)
    case.advance(4 * generate.model.SAMPLES_PER_PACKET)
    generate.output_tolerance(case, sweep_seeds=sweep_seeds, bounded_seed=bounded_seed)
    case.finish()


def main(folder, seeds):
    # The bench finds its cases under tests/cases of the folder it runs in
    generate.OUTPUT = pathlib.Path(folder)
    generate.OUTPUT.mkdir(parents=True, exist_ok=True)

    # The sweep case lasts as long as the longest of the seeds needs
    tolerance_case("tolerance_sweep", seeds, None)
    tolerance_case("tolerance_bounded", (), seeds[0])


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: cases.py FOLDER SEED...")
    main(sys.argv[1], [int(seed) for seed in sys.argv[2:]])
