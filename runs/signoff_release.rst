Whole sign-off from a clean checkout
====================================

Run W1 of the run table: ``make signoff`` on commit 16624cc, in a fresh clone beside the
working repository with an empty build folder, on 2026-12-25 from 11:04 to 12:28 UTC
(5,038 s). It rebuilt both levels from the RTL (partition, its views at three corners,
then the top), ran each level's whole sign-off with ``-j 8 --record``, the project's own
checks, and printed the pending list. ``make handoff`` and ``make handoff-check`` ran
after it on the same build (Runs, Hand-off views). CI (``.ci/run``) passed on the same
commit in a fresh clone with an empty home folder, in 6 min 59 s.

The verdicts: partition ``dbf_dish`` SIGNOFF OPEN, top ``lychee_dbf`` SIGNOFF OPEN. Neither
level is signed off. The final DEFs of both levels are byte for byte those of runs P6 and
T5, and every recorded figure equals runs/signoff.csv as committed, which ``--record``
rewrote with the same values.

Partition, the last lines of its report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    6 of 6 items passed, 15 s
    PASS  placement    3 of 3 items passed, 53 s
    PASS  crossings    6 of 6 items passed, 56 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  bench        16 of 16 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 84 s
    PASS  antenna      1 of 1 items passed, 105 s
    PASS  parasitics   3 of 3 items passed, 129 s
    PASS  electrical   19 of 19 items passed, 129 s
    PASS  corners      12 of 12 items passed, 130 s
    PASS  slack        42 of 42 items passed, 130 s
    PASS  coverage     3 of 3 items passed, 209 s
    PASS  macros       11 of 11 items passed, 216 s
    PASS  routing      6 of 6 items passed, 231 s
    PASS  constrained  19 of 19 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 246 s
    PASS  exceptions   3 of 3 items passed, 246 s
    PASS  sdc          21 of 21 items passed, 246 s
    PASS  power        4 of 4 items passed, 382 s
    PASS  lvs          11 of 11 items passed, 412 s
    PASS  gatesim      24 of 24 items passed, 440 s
    PASS  ir           2 of 2 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 613 s
    OPEN  mutants      1 of 2 items passed, 780 s
    PASS  drc          3 of 3 items passed, 1576 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dbf_dish (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, rec

Top, the last lines of its report::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  bench        17 of 17 items passed, 25 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  placement    3 of 3 items passed, 36 s
    PASS  antenna      1 of 1 items passed, 81 s
    PASS  grid         7 of 7 items passed, 81 s
    PASS  crossings    10 of 10 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 132 s
    PASS  parasitics   3 of 3 items passed, 146 s
    PASS  electrical   19 of 19 items passed, 155 s
    PASS  slack        45 of 45 items passed, 170 s
    PASS  corners      12 of 12 items passed, 172 s
    PASS  coverage     3 of 3 items passed, 193 s
    PASS  macros       15 of 15 items passed, 211 s
    PASS  clocks       22 of 22 items passed, 371 s
    PASS  constrained  19 of 19 items passed, 374 s
    PASS  exceptions   3 of 3 items passed, 375 s
    PASS  sdc          22 of 22 items passed, 382 s
    PASS  power        5 of 5 items passed, 382 s
    PASS  gatesim      24 of 24 items passed, 417 s
    PASS  routing      6 of 6 items passed, 450 s
    PASS  ir           2 of 2 items passed, 498 s
    PASS  rtl          7 of 7 items passed, 600 s
    PASS  lvs          12 of 12 items passed, 712 s
    PASS  mutants      2 of 2 items passed, 1140 s
    PASS  drc          3 of 3 items passed, 2585 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lychee_dbf (not signed off): 29 passed; open: levels; not applicable: frozen, rebuilt, faults, record

The partition's one open check is the mutant bar over all modules, 25 of 30 caught for 26
(Runs, Partition mutants). The top's one open check, ``levels``, follows from it: the
top needs the partition's own run to say PASS. Everything else passed at both levels,
DRC and LVS of the partition and of the whole block included; the top's ``equiv`` and
``rtl``, which failed in run S2 under an older setting for the partitions' scan inputs,
pass.

=============================================  ====================  ====================
figure                                         dbf_dish              lychee_dbf
=============================================  ====================  ====================
setup slack, slow, func                        +0.223 ns             +0.162 ns
hold slack, fast / slow                        +0.062 / +0.241 ns    +0.080 / +0.338 ns
setup slack, slow, shift                       +19.21 ns             +19.06 ns
clock skew at the level's registers            n/r                   0.236 ns
port skew                                      n/r                   0.068 ns
clock slew, typical corner                     n/r                   64 ps
static IR drop, worst rail                     0.043%                0.108%
power at the workload, typical corner          42.6 mW               216.6 mW (four
                                                                     partitions included)
lines, branches covered                        99.1%, 97.6%          97.2%, 96.3%
mutants caught, all / control                  25 of 30 / 18 of 20   26 of 30 / 17 of 20
synthesized cells (sign-off's count)           38,090                35,932
cells over both levels                         n/a                   179,399
die area                                       1,708,800 um2 goal:   9,397,500 um2 goal:
                                               met                   met
=============================================  ====================  ====================

The project's own checks (``make own-checks``) ran on the same layouts, their parasitics
extracted in sign-off's RC corners. ``make`` ended with status 2 because the trunk report
fails on its pending item.

======================  =======  ==================================================================
check                   result   figures
======================  =======  ==================================================================
trunk report (E1)       FAIL     slow: gates 1.836 to 1.953 ns, insertion 4.565 to 4.876 ns, block
                                 skew 0.311 ns, partition skew 0.193 ns; fast: gates 0.804 to
                                 0.872 ns (the six misses, pending), insertion 2.105 ns, block skew
                                 0.156 ns, partition skew 0.076 ns
enable report (E2)      PASS     setup at slow 3.094 ns least (func), hold 1.264 ns least (fast)
flat timing             PASS     clk_dsp setup +0.116 ns slow, hold +0.080 ns fast; clk_pkt +0.358
                                 / +0.084 ns; hclk +1.961 / +0.173 ns; shift +19.06 ns least
clock slew              PASS     no constraint limits the clock slew
floorplan figures       PASS     partition utilization 51.04%, channels 37.80 um, TopMetal2 TM2.bR
                                 0 places under 5 um
scan shift              PASS     partition 4 chains (1,314 to 1,466 flops), top 8 chains (95 to
                                 5,279 flops), every chain shifted through the routed netlists
four-state reset        PASS     16,000 samples from 320 ns to 4,320 ns, no unknown output
mutant proof            PASS     the begin_descriptor variant proven equal to the RTL, the control
                                 variant not
======================  =======  ==================================================================

The pending list as printed at the end of the run:

* ``dbf_dish:mutants:all``: 25 of 30 caught, 26 needed; one survivor equivalent with a
  module-level proof that sign-off's own proof does not reach, four unobserved by the
  tests tried (Runs, Partition mutants).
* ``trunk_report.fast_gate_arrival``: the six gates at 0.804 to 0.872 ns at the fast
  corner against 1.6 to 2.0 ns; the best of three attempts reached 1.00 to 1.04 ns and
  was not taken (Runs, Clock trunk at the fast corner).

What failed: the partition's mutant bar, and with it the top's ``levels``; the trunk
report's fast-corner window. What was not run: no ``--release`` run (it would fail on the
open items); no fault injection (``faults`` is not applicable, no ``[[fault]]`` is
listed); the flat timing, trunk and enable reports time the partitions from their
netlists and extracted wires, while sign-off times the top with the partition's Liberty
views, which are written from a nominal extraction at every corner.
