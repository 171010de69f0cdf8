Top-level sign-off
==================

Run S2 of the run table: the whole sign-off of ``lychee_dbf`` on the layout of commit
348dbd1, with the four routed partitions of run S1, with ``--record``. The verdict is
SIGNOFF FAIL: 27 checks pass, DRC and LVS of the whole block included; equiv and rtl
failed, and levels is open because the partition's own run is OPEN.

The last lines of its report::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  bench        16 of 16 items passed, 15 s
    PASS  placement    3 of 3 items passed, 31 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 61 s
    PASS  grid         7 of 7 items passed, 80 s
    PASS  crossings    10 of 10 items passed, 104 s
    PASS  parasitics   3 of 3 items passed, 112 s
    PASS  electrical   19 of 19 items passed, 112 s
    PASS  slack        45 of 45 items passed, 116 s
    PASS  corners      12 of 12 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 167 s
    PASS  macros       15 of 15 items passed, 224 s
    FAIL  equiv        5 of 6 items passed, 245 s
    PASS  clocks       22 of 22 items passed, 258 s
    PASS  constrained  19 of 19 items passed, 258 s
    PASS  exceptions   3 of 3 items passed, 258 s
    PASS  sdc          22 of 22 items passed, 259 s
    PASS  gatesim      22 of 22 items passed, 329 s
    PASS  power        5 of 5 items passed, 343 s
    PASS  routing      6 of 6 items passed, 392 s
    FAIL  rtl          4 of 6 items passed, 433 s
    PASS  ir           2 of 2 items passed, 480 s
    PASS  lvs          12 of 12 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 975 s
    PASS  drc          3 of 3 items passed, 2139 s
    OPEN  levels       0 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lychee_dbf (not signed off): 27 passed; failed: equiv, rtl; open: levels; not applicable: frozen,

equiv and rtl failed on one item each: 16 of 1,716 macro inputs differ, the partitions'
``scan_in`` pins, which the top's scan chains drive after stitching while the RTL ties
them low. In rtl, 136 register points were then left undecided with differences
elsewhere. The configuration now holds the partitions' scan inputs at 0 with scan_en, as
the RTL does, and run S2b (``--only equiv,rtl`` on the same layout) passes both: equiv 6 of
6, rtl 6 of 6, with 81 of 21,247 compare points resting on 20,000 random cycles. A whole
run with this setting was not repeated before the landing.

=================================  ===============
figure                             S2
=================================  ===============
setup slack, slow, func            +0.162 ns
hold slack, fast                   +0.080 ns
setup slack, slow, shift           +19.06 ns
clock skew at the top's registers  0.236 ns
port skew                          0.068 ns
static IR drop                     0.108%
power, workload, four partitions   216.6 mW
lines and branches covered         97.2%, 95.9%
mutants caught                     26 of 30, 17 of 20
DRC and router violations          0, 0
placed cells, top's own            47,892
cells over both levels             179,399
=================================  ===============

The top is timed with the partition's Liberty views; flat timing of the whole hierarchy
and the clk_dsp trunk are the project's own checks (run C1).
