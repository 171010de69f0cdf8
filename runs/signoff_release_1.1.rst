Whole sign-off of release 1.1
=============================

Run W3 of the run table: ``make signoff`` on commit 883e0c1, in a fresh clone beside the
working repository with an empty build folder, on 2026-12-25 from 17:29 UTC. It rebuilt
both levels from the RTL (partition, its views at three corners, then the top), ran each
level's whole sign-off with ``-j 8 --record``, the project's own checks, and printed the
pending list. ``make handoff`` and ``make handoff-check`` ran after it on the same build
(run H2). CI (``.ci/run``) passed on the same commit in a fresh clone with an empty home
folder, in 11 min 23 s; its first attempt on that commit failed in the top's quick
mutant check, where sign-off could not start one run ("Text file busy" from its own run
script), and passed unchanged when run again.

Run W2, the same command on commit a09f8cd (16:18 to 17:28 UTC), came before it and gave
the same verdicts: SIGNOFF PASS at both levels, with the partition's bench then catching
26 of 30 mutants; W3 adds the checks for survivors 18 and 21 (Runs, Partition
testbench). The top's final DEF of W3 is byte for byte that of W2. The partition's final
DEF is byte for byte that of release 1.0; the top's differs from release 1.0's, since its
synthesis and repair read the partition's new per-corner views (Runs, Partition timing
views per corner). ``--record`` rewrote runs/signoff.csv with W3's figures.

Partition, the last lines of its report::

    PASS  rtl          7 of 7 items passed, 537 s
    PASS  mutants      2 of 2 items passed, 548 s
    PASS  drc          3 of 3 items passed, 1313 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dbf_dish: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Top, the last lines of its report::

    PASS  lvs          12 of 12 items passed, 548 s
    PASS  mutants      2 of 2 items passed, 995 s
    PASS  drc          3 of 3 items passed, 1973 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lychee_dbf: 30 passed; not applicable: frozen, rebuilt, faults, record

=============================================  ====================  ====================
figure                                         dbf_dish              lychee_dbf
=============================================  ====================  ====================
setup slack, slow, func                        +0.223 ns             +0.093 ns
hold slack, fast / slow                        +0.062 / +0.241 ns    +0.091 / +0.247 ns
setup slack, slow, shift                       +19.21 ns             +19.20 ns
clock skew at the level's registers            0.109 ns              0.215 ns
port skew                                      0.063 ns              0.070 ns
clock slew, typical corner                     56 ps                 60 ps
static IR drop, worst rail                     0.045%                0.118%
power at the workload, typical corner          57.3 mW (its own      275.0 mW (four
                                               bench's workload)     partitions included)
lines, branches covered                        99.7%, 99.4%          97.2%, 96.3%
mutants caught, all / control                  28 of 30 / 18 of 20   26 of 30 / 17 of 20
synthesized cells (sign-off's count)           38,090                35,786
placed cells, the level's own                  44,795                46,525
cells over both levels                         n/a                   179,349
die area                                       1,708,800 um2 goal:   9,397,500 um2 goal:
                                               met                   met
=============================================  ====================  ====================

The partition's power is now that of its own bench's workload, which keeps both
polarizations, the weight updates and the swaps busy, and the top counts each partition
with that figure; in release 1.0 both came from the top-level workload (42.6 and
216.6 mW). The partition's mutant and coverage figures are its own bench's alone: its
configuration lists no extra bench. The top's mutant figures count its extra bench of
four further random-start runs, as in release 1.0.

The project's own checks (``make own-checks``) ran on the same layouts, their parasitics
extracted in sign-off's RC corners. ``make`` ended with status 2 because the trunk report
fails on its pending item.

======================  =======  ==================================================================
check                   result   figures
======================  =======  ==================================================================
trunk report (E1)       FAIL     slow: gates 1.873 to 1.948 ns, insertion 4.854 ns, block skew
                                 0.246 ns, partition skew 0.193 ns; fast: gates 0.819 to 0.869 ns
                                 (the six misses, pending), insertion 2.113 ns, block skew
                                 0.130 ns, partition skew 0.076 ns
enable report (E2)      PASS     setup at slow 2.653 ns least (func), hold 1.267 ns least (fast)
flat timing             PASS     clk_dsp setup +0.093 ns slow, hold +0.085 ns fast; clk_pkt +0.566
                                 / +0.084 ns; hclk +1.743 / +0.172 ns; shift +19.15 ns least
clock slew              PASS     no constraint limits the clock slew
floorplan figures       PASS     partition utilization 51.04%, channels 37.80 um, TopMetal2 TM2.bR
                                 0 places under 5 um
scan shift              PASS     partition 4 chains (1,314 to 1,466 flops), top 8 chains (95 to
                                 5,279 flops), every chain shifted through the routed netlists
four-state reset        PASS     16,000 samples from 320 ns to 4,320 ns, no unknown output
mutant proofs           PASS     begin_descriptor variant and count synchronizer stage proven, each
                                 control fails
partition bench         PASS     12 runs pass; the listed miss ``test=time_step`` fails as listed
======================  =======  ==================================================================

Not run
-------

The ``rtl`` check of both levels passed with a note: 484 of 17,729 compare points of the
partition and 81 of 21,247 of the top rest on 20,000 random cycles, not on a proof.

No ``--release`` run: it leaves out the top's extra bench, and the top's mutant bars were
not measured without it. No planted fault (no ``[[fault]]`` is listed). No silicon exists.
