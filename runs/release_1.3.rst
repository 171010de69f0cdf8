Release 1.3 (power recovery)
============================

Release 1.3 recovers power at the same function, timing and benches as release 1.2
(commit 9ab1b7e). It is commit 08b1628: one whole ``make signoff`` from a clean checkout
with an empty build folder, under sign-off's release bars (run W5, 06:04 to 06:54
UTC, 2,950 s), then ``make handoff`` (182 s) and ``make handoff-check`` (56 s, pass; run H4). Tag
``release-1.3``. The partition is signed
off. The top passes every check but the mutant bar, which one mutant of the new table
port misses because the top's bench, held as release 1.2 has it, cannot reach it, so the
top is not signed off.

What changed
------------

Three RTL changes, each with the power record of release 1.2 as its reason (Runs, Power
of release 1.2, section Plan for release 1.3), each reviewed before it was written
(Design review, section Review of the power-recovery plan) and each proved against its
release 1.2 version:

=======  ==========================================================  =====================
commit   change                                                      saving, partition
=======  ==========================================================  =====================
7618387  a clock gate on each staging FIFO's storage, enabled by     7.77 mW
         the push, and delay-phase table reads only when the row     1.77 mW
         register lacks its row
a08cc4e  polarization 1's idle read only when its next main read     2.51 mW by sign-off's
         takes it                                                    count (section Caveat
                                                                     of Power of release
                                                                     1.3)
=======  ==========================================================  =====================

The partition is laid out anew by the whole flow on release 1.2's outline and pins, with
leaf edges of 0.15 ns in its clock tree, its port registers where release 1.2 placed them,
each clock's port registers aimed at release 1.2's arrival, and its configuration inputs
repaired against the top's real arrival (Runs, Partition layout for release 1.3). The
top keeps release 1.2's layout, which is release 1.1's rebuilt byte for byte
(``check-top-reproduced``), and takes the new partition views and GDS.

Runs and verdicts
-----------------

=====  ==========  =======================================================  ===================================
run    level       what ran                                                 verdict
=====  ==========  =======================================================  ===================================
W5     dbf_dish    every check under ``--release``, clean checkout of       SIGNOFF PASS, 31 checks pass
                   08b1628
W5     lychee_dbf  every check under ``--release``                          SIGNOFF FAIL: 31 checks pass, DRC
                                                                            and LVS included; ``mutants`` 25
                                                                            of 30 against 26
R5     dbf_dish    every check, with ``--record``, on commit d41f12e's      SIGNOFF PASS, 30 checks pass
                   layout
R6     lychee_dbf  every check, with ``--record``; stopped in DRC after     FAIL: mutants 25 of 30 (bar 26);
                   65 minutes                                               LVS of a stale top GDS
R7     lychee_dbf  every check but ``drc`` and ``mutants``, with            29 checks pass, PARTIAL
                   ``--record``, after the top's GDS was merged again
W5     both        the own checks of ``make signoff``                       as C2
C2     both        the own checks of ``make signoff``                       flat timing, enables, clock slew,
                                                                            floorplan figures, scan shift of
                                                                            both levels, four-state reset,
                                                                            mutant proofs, partition bench,
                                                                            abstract, top DEF, equivalence of
                                                                            the changed modules pass; trunk
                                                                            report (E1 at fast) and port
                                                                            arrivals fail, both pending
=====  ==========  =======================================================  ===================================

R6 read a top GDS merged before the last layouts of the partition, which is why its LVS saw
a partition that differed from the partition's own GDS; after ``make top-through-gds``
merged it again, R7's LVS passed with every pin matched. The mutant check of R6 drew
mutant 30 from the new table port (bit 4 of the last read's row index inverted), which
changes the taps only when the delay-phase row moves by exactly 16 between two reads, and
no run of the top's bench does so; with release 1.2's four survivors, 25 of 30 were caught
against a bar of 26. The benches are held as release 1.2 has them, so this stays in the
pending list as a bench fault (``lychee_dbf:mutants:all``). The equivalence run of the
table port against release 1.2 compares the row register for every input sequence.

Timing
------

Release 1.3's figures are W5's; runs R5, R7 and C2 on the same layouts gave the same.

========================================  ===============  ===============
figure                                    release 1.2, W4  release 1.3
========================================  ===============  ===============
partition setup, slow, func               +0.358 ns        +0.159 ns
partition hold, fast                      +0.073 ns        +0.066 ns
partition scan shift setup                +19.21 ns        +19.21 ns
top setup, slow, func, partition views    +0.093 ns        +0.029 ns
top hold, fast                            +0.091 ns        +0.091 ns
top scan shift setup                      +19.20 ns        +19.20 ns
flat setup, slow                          +0.093 ns        +0.010 ns
flat hold, fast                           +0.082 ns        +0.083 ns
clk_dsp insertion, slow / fast            4.854 / 2.113    4.852 / 2.113 ns
block skew, slow / fast                   0.246 / 0.130    0.243 / 0.130 ns
partition skew, slow / fast               0.193 / 0.079    0.171 / 0.075 ns
gate clock pins, slow                     1.873 to 1.948   1.873 to 1.948 ns
gate enables, setup slow / hold fast      +2.653 / +1.267  +2.653 / +1.267 ns
partition utilization                     51.2%            51.1%
static IR drop, partition / top           0.047 / 0.118%   0.044 / 0.113%
========================================  ===============  ===============

The top's setup margin is now on ``cfg_wdata[18]`` into dish 1 (+0.029 ns), where
release 1.2's was on ``time_sample``. The bank gates' enables are timed by the gate cell's
own checks, which sign-off's setup and hold include at every corner and mode; read in the
flow's session on the final database at slow, they meet setup by 3.95 ns and hold by
1.61 ns. No ``clk_dsp`` bank gate was built, so the trunk
report has no gated leaves of its own; the partition's stage report gives the ``clk_pkt``
leaves behind the bank gates (1.132 to 1.161 ns at slow) beside the free ones (1.051 to
1.200 ns).

Power
-----

The block draws 266.15 mW at the workload (W5, as R7), 321.24 mW in release 1.2 and 289.0 mW at
most by the target; the partition 55.05 mW (68.83), the top's own logic 45.97 mW (45.94).
The groups, units and each change's saving are in Power of release 1.3.

Tests
-----

Both benches pass on the new RTL (partition 12 of 12, top 12 of 12) and on both netlists
(sign-off's ``gatesim``). Partition: 27 of 30 mutants and 17 of 20 in control logic,
coverage 99.75% of lines and 99.41% of branches. Top: 25 of 30 (bar 26) and 15 of 20,
coverage 97.44% and 96.58%. Equivalence of the changed modules against release 1.2: seven
proofs pass and each finds its planted fault (``tools/logs/equivalence_release_1.3.txt``).

Not as asked
------------

* The partition's abstract equals release 1.2's in outline, pins, layers and
  obstructions, but not byte for byte: 1,987 of its 2,904 antenna lines come from the new
  routing to the pins.
* 182 of the 1,982 clock arrivals at the port registers lie 0.050 to 0.082 ns from release
  1.2's (pending ``dish_views.port_clock_arrival``); the port arcs move more, and the top's
  sign-off and flat timing pass with them.
* The configuration inputs are repaired against input delays of 4.1 and 5.0 ns in the
  layout flow only; the constraints and sign-off keep 2.963 ns.
* The top is not signed off: its mutant bar is missed by one (above).
* R5 and R6 ran the kit's extra DRC rules, which sign-off leaves out of a release run over
  10,000 cells: R5's DRC took 1,388 s with them, W5's 429 s without. R6 was stopped after
  65 minutes in those extra rules, so the top's extra rules were not run to the end.

CI passed on ed4ce47, the last commit before 08b1628 that changes anything built (962 s
on this machine; the commits between change records and documents only).

Pending rows that remain: ``trunk_report.fast_gate_arrival`` (as in release 1.2),
``dish_views.port_clock_arrival`` and ``lychee_dbf:mutants:all`` (both new).
