Release 1.4 (benches and the configuration budget)
==================================================

Release 1.4 is test work on release 1.3's RTL, which it keeps unchanged, and a mended
input budget of the partition. It is commit 624c50c: one whole ``make signoff``
from a clean checkout with an empty build folder, under sign-off's release bars (run W6,
09:24 to 10:25 UTC, 3,643 s), then ``make handoff`` (191 s) and ``make handoff-check`` (58 s,
pass; run H5). Tag ``release-1.4``. **Both levels are signed off**: SIGNOFF PASS for the partition
and for the top under ``--release``. The project's own checks pass but two, both pending:
the trunk report's fast-corner gate window (as since release 1.0) and the port-register
clock arrivals.

What changed
------------

========================================  ==================================================
change                                    record
========================================  ==================================================
the partition bench reaches the delay-    Runs, Partition testbench, release 1.4
phase table port: row steps by each bit
of the row index and by several, table
reads in even and odd cycles and writes
to the row in use at a constant delay
the top bench does the same on every      Runs, Top-level testbench for release 1.4
dish, and reads the counters at a bound
after the last beat that the Interface
specification now states
module-level proofs of eight surviving    this record, section Survivors
mutants and a bound on a ninth
the partition's configuration write       Runs, Configuration budget of the partition for
enable and data budgeted at the top's     release 1.4
measured arrival, the flow's own input
delay removed, their buffers beside
their pins, both routed repairs with
0.1 ns of margin
========================================  ==================================================

Of the two ways to mend the configuration budget, the partition's constraints were taken:
the top's RTL and layout stay as they are, whereas registers beside each partition would
change the top's RTL, its layout and its frozen check, and need a design review first.

``make check-dish-views`` compares the new partition with release 1.3 as well as 1.2. Its
reference, ``make release-1.3-views``, builds release 1.3's partition from commit 08b1628
in a folder of its own, and the DEF and timing views it gives equal run W5's byte for
byte, so release 1.3's commit still builds release 1.3.

Runs and verdicts
-----------------

=====  ==========  =======================================================  ===================================
run    level       what ran                                                 verdict
=====  ==========  =======================================================  ===================================
W6     dbf_dish    every check under ``--release``, clean checkout of       SIGNOFF PASS, 31 checks pass
                   624c50c
W6     lychee_dbf  every check under ``--release``                          SIGNOFF PASS, 32 checks pass,
                                                                            DRC, LVS, ``levels`` and mutants
                                                                            (26 of 30, 18 of 20) included
W6     both        the own checks of ``make signoff``                       flat timing, enables, clock slew,
                                                                            floorplan figures, configuration
                                                                            arrival, scan shift of both
                                                                            levels, four-state reset, the ten
                                                                            mutant proofs, partition bench,
                                                                            abstract, top DEF and equivalence
                                                                            of the changed modules pass; trunk
                                                                            report (E1 at fast) and port
                                                                            arrivals fail, both pending
H5     both        ``make handoff``, ``make handoff-check``                 pass
R8     dbf_dish    every check but ``drc`` and ``mutants``, with            28 checks pass, PARTIAL
                   ``--record``, on L10's layout
R9     lychee_dbf  every check but ``drc`` and ``mutants``, with            27 checks pass; ``lvs`` stopped on
                   ``--record``                                             the partition, which had no whole
                                                                            run on that GDS yet
B4     dbf_dish    design, bench, coverage, mutants and gate level on       27 of 30, 17 of 20 (Runs,
                   W5's netlists, the new partition bench                   Partition testbench, release 1.4)
B5     lychee_dbf  the same for the top bench                               26 of 30, 18 of 20 (Runs, Top-level
                                                                            testbench for release 1.4)
=====  ==========  =======================================================  ===================================

Lines of W6's sign-off output, partition then top::

  PASS  lvs          11 of 11 items passed, 509 s
  PASS  drc          3 of 3 items passed, 517 s
  PASS  mutants      2 of 2 items passed, 614 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dbf_dish: 31 passed; not applicable: rebuilt, levels, faults
  PASS  lvs          12 of 12 items passed, 576 s
  PASS  drc          3 of 3 items passed, 602 s
  PASS  mutants      2 of 2 items passed, 867 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS lychee_dbf: 32 passed; not applicable: rebuilt, faults

The configuration budget's layout runs L7 to L10 are in Runs, Configuration budget of the
partition for release 1.4. W6's partition DRC and LVS are clean; the top's LVS matched
every pin of the block with the partition signed off in the same run. ``make signoff``
ended with status 2 only because of the two pending own checks, as in release 1.3.

Benches
-------

Every run of release 1.3's benches stays, with every check it makes and at least its
length; the new phases are appended to existing runs, so each bench keeps its twelve runs
and their names. ``git diff --stat release-1.3 -- tb tests``::

   tb/ahb_master.sv                             |    63 +-
   tb/axis_source.sv                            |     5 +-
   tb/difi_checker.sv                           |     8 +-
   tb/dish/dbf_dish_tb.sv                       |   286 +-
   tb/lychee_dbf_tb.sv                          |    37 +-
   tests/cases/generate.py                      |   301 +-
   tests/cases/packets.commands.hex             |   343 +-
   tests/cases/packets.expect.hex               |    78 +-
   tests/cases/packets.input.hex                |   792 +
   tests/cases/packets.measure.hex              |     2 +-
   tests/cases/packets.packets.hex              |    44 +
   tests/cases/read_window.commands.hex         |  1997 +-
   tests/cases/read_window.expect.hex           | 20828 +++++++++++++++++-
   tests/cases/read_window.input.hex            | 28512 +++++++++++++++++++++++++
   tests/cases/read_window.measure.hex          |     2 +-
   tests/cases/read_window.packets.hex          |  1584 ++
   tests/cases/writes.commands.hex              |   356 +-
   tests/cases/writes.expect.hex                |  1956 +-
   tests/cases/writes.input.hex                 |  4032 ++++
   tests/cases/writes.measure.hex               |     2 +-
   tests/cases/writes.packets.hex               |   224 +
   tests/checks.mk                              |    14 +-
   tests/proofs/count_sync_second_stage.py      |   184 +
   tests/proofs/descriptor_acknowledge_reset.py |   419 +
   tests/proofs/parser_beat_reset.py            |   227 +
   tests/proofs/reader_phase_reset.py           |   440 +
   tests/proofs/run_ok_descriptor.py            |   171 +
   tests/proofs/staging_gate_scan_enable.py     |   406 +
   tests/proofs/table_row_stale.py              |   312 +
   tests/proofs/written_count_bound.py          |   214 +
  30 files changed, 63777 insertions(+), 62 deletions(-)

==========================================  ====================================================
file                                        added
==========================================  ====================================================
``tb/dish/dbf_dish_tb.sv``                  a phase at the end of ``registers``, ``datapath``
                                            and ``time_step``: every row visited written with
                                            its own tap 0, single-bit row steps (1 to 128 rows,
                                            up and down, 32 steps), 24 multi-bit steps, rows
                                            kept for one sample time, 24 table reads in even
                                            and odd cycles, 12 writes of the row in use, 12
                                            writes in the row register's load cycle, and a
                                            check that each change could have shown; a written
                                            row is now required new from its ``cfg_ack``'s
                                            sample time
``tb/lychee_dbf_tb.sv``                     two commands: time the next AHB-Lite request from a
                                            packet's last beat, and require marked accesses in
                                            both core-cycle parities
``tb/ahb_master.sv``                        timed requests, which fail outside one ``hclk``
                                            cycle of their time; the parity count
``tb/axis_source.sv``                       the time of each packet's last beat
``tb/difi_checker.sv``                      256 choice sets and 4,096 expected packets
``tests/cases/generate.py`` and the         row steps on every dish appended to
``read_window``, ``writes`` and             ``read_window``, 88 table reads with writes to the
``packets`` case files                      row in use to ``writes``, counter reads at the
                                            stated bound to ``packets``; the other nine cases
                                            are generated unchanged
``tests/proofs/`` and ``tests/checks.mk``   eight proof scripts, run with the two earlier ones
                                            by ``make mutant-proof``
==========================================  ====================================================

Each new check was seen to fail on the mutant or the planted fault that it is meant to
catch. At the top, with sign-off's mutant runs:

* mutant 30 (dish 1, bit 4 of ``row_index_held`` inverted), in ``test=read_window``:
  ``ERROR: 477821.3 ns: output packet of stream 0x00b0b000 at sample time 202532736 differs from the model``
* mutant 102 (dish 2, the load condition of ``row_index_held`` inverted), in
  ``test=read_window``:
  ``ERROR: 673157.3 ns: output packet of stream 0x00b0b000 at sample time 202545920 differs from the model``
* mutant 106 (dish 3, ``row_fetch`` stuck at 1 in the row register's load), in
  ``test=writes``:
  ``ERROR: 279837.3 ns: output packet of stream 0x00b0b000 at sample time 202519296 differs from the model``
* mutant 110 (dish 3, the counter snapshot's ``ack`` stuck at 0 in ``snapshot_taken``;
  107 in release 1.2's numbering), in ``test=packets``:
  ``ERROR: 337357.1 ns: AHB command 1223,  read 0x00004818: read 4, 0 above the stored 4, expected 1 to 1 more``

At the partition, faults of the same kinds were planted by hand in a copy of the table
port (Runs, Partition testbench, release 1.4). Bit 0 of ``row_index_held`` inverted, for
example, fails the new phase with
``ERROR: 40177.788 ns: tap_data 09dcf0b4 for T 2683 polarization 0, expected 0e91f4b2 (1 candidates)``
(bits 1 to 7 at T 2805 to 3531), and the row register's index loaded in every cycle but
its own (the top's 102) with
``ERROR: 61216.508 ns: tap_data 3e5ec1a2 for T 4103 polarization 0, expected 3ed0c130 (1 candidates)``.

==============================================  ===============  ===============  ==========
figure                                          release 1.3, W5  release 1.4, W6  bar
==============================================  ===============  ===============  ==========
top mutants, all modules                        25 of 30         26 of 30         26
top mutants, control logic                      15 of 20         18 of 20         14
partition mutants, all modules                  27 of 30         27 of 30         26
partition mutants, control logic                17 of 20         17 of 20         14
top lines / branches covered                    97.44 / 96.58%   97.44 / 96.58%   90%
partition lines / branches covered              99.75 / 99.41%   99.75 / 99.41%   90%
beam output, cycles a sample                    2.000            2.000            2.0
dish input, cycles a sample (partition bench)   0.934            0.934            1.0
dish input, cycles a sample (top bench)         0.935            0.935            1.0
weight-update loop, cycles                      36               36               38
RTL simulation, partition / top, all runs       2.4 / 9.9 s      2.95 / 9.3 s     40 s
==============================================  ===============  ===============  ==========

The partition bench's C++ build took about ten minutes with Verilator's default
optimization, which made CI's partition bench step 675 s on 624c50c (323 s in release 1.3's
CI run); it is now built at -O0.

Survivors
---------

The draws are release 1.3's, since the RTL is. Sign-off replaces only the mutants that its
own proof decides within about a minute, so the proofs below do not move its counts.
``make mutant-proof`` runs every script in ``tests/proofs/`` and fails when a proof is not
proven or a planted control does not fail, so an undecided proof or a time-out fails too
(2 min 32 s in all on this machine).

=====  ==========  ====================================  ==================================================
#      level       mutant                                proof or cause
=====  ==========  ====================================  ==================================================
4      lychee_dbf  dish 0, index receiver 0,             proved, ``descriptor_acknowledge_reset.py`` (ABC
                   ``desc_ack`` never reset              pdr, 4 s): the window outputs never differ, and
                                                         ``desc_ack`` differs only from the reset's
                                                         assertion to its first edge; a second proof on two
                                                         free clocks shows the write engine's acknowledge
                                                         register equal whenever it sees its partner alive
9      lychee_dbf  dish 0, write engine 1, the case      proved, ``run_ok_descriptor.py`` (ABC pdr, 6 s):
                   match of ``begin_descriptor`` stuck   every engine output and the pop equal
                   at 0 in the logic of ``run_ok``
11     lychee_dbf  dish 3's reader, ``phase`` never      proved, ``reader_phase_reset.py`` (ABC dprove,
                   reset                                 74 s), with the cycle order after a reset release
                                                         and ``ctl_present`` low for four cycles after it
                                                         as the specification states them
23     lychee_dbf  dish 3, receiver 1, second stage of   proved, ``count_sync_second_stage.py`` (ABC pdr,
                   the count synchronizer for bit 6      3 s): every receiver output equal
                   never reset
94     lychee_dbf  dish 2, ``row_stale``'s next value    proved, ``table_row_stale.py`` (k-induction,
       (control)   stuck at 1                            smtbmc with z3, 2 s): the port reads in every even
                                                         cycle and the row register takes the row it holds
99     lychee_dbf  dish 1, ``access_taken`` stuck at 0   cause, not proved: a table read is taken a second
       (control)                                         time in the odd cycle of its acknowledge, and the
                                                         second acknowledge comes while the top's bridge
                                                         still holds the access and ignores it; the 88
                                                         read-backs and the timed writes pass with it. The
                                                         partition bench catches the same fault at the
                                                         partition's ports (``cfg_ack`` without a request)
11     dbf_dish    receiver 1, first stage of the        proved, ``count_sync_stage.py`` (release 1.0)
                   count synchronizer for bit 5 never
                   reset
15     dbf_dish    engine 0's staging bank gate,         proved with ``scan_en`` at 0, as in ``func``,
                   ``scan_en`` inverted at ``SCE``       ``staging_gate_scan_enable.py`` (36 s): the open
                                                         gate's extra writes never land on a slot that the
                                                         FIFO holds
28     dbf_dish    engine 0, ``enable`` stuck at 1 in    proved, ``begin_descriptor.py`` (release 1.0)
                   ``begin_descriptor``
100    dbf_dish    receiver 0, ``written[8]`` stuck at   not equivalent: the count wraps at 512, which
       (control)   0 as the condition of its increment   matters only after 2^32 writes of one
                                                         polarization without a descriptor (63.6 s of
                                                         stream); ``written_count_bound.py`` (k-induction,
                                                         z3, 2 s) proves that nothing differs before that.
                                                         No short run reaches it, and a bench cannot preset
                                                         the count
109    dbf_dish    ``row_stale`` stuck at 1              proved, ``table_row_stale.py``, as for 94
       (control)
111    dbf_dish    the parser's ``beat_valid`` never     proved, ``parser_beat_reset.py`` (ABC dprove,
       (control)   reset                                 3 s): every output equal but from the reset's
                                                         assertion to its first edge, while every reader
                                                         of the parser is held by the same reset
=====  ==========  ====================================  ==================================================

Each proof also ran once against a planted control, which failed as it must; the
controls and their failing assertions are in each script's output. 30, 102, 106 and 110
of the top's draw are caught by the new runs (above).

Timing and power
----------------

Release 1.4's figures are W6's. Runs R8, R9 and L10 on the same layouts gave the same: the
partition's DEF of W6 equals the working build's byte for byte, and the top's equals
release 1.1's (``check-top-reproduced``).

========================================  ===============  ===============
figure                                    release 1.3, W5  release 1.4, W6
========================================  ===============  ===============
partition setup, slow, func               +0.159 ns        +0.174 ns
partition hold, fast                      +0.066 ns        +0.118 ns
partition scan shift setup                +18.911 ns       +18.881 ns
top setup, slow, func, partition views    +0.029 ns        +0.049 ns
top hold, fast                            +0.091 ns        +0.091 ns
top scan shift setup                      +19.199 ns       +19.199 ns
flat setup, slow                          +0.010 ns        +0.093 ns
flat hold, fast                           +0.083 ns        +0.115 ns
clk_dsp insertion, slow / fast            4.852 / 2.113    4.869 / 2.135 ns
block skew, slow / fast                   0.243 / 0.130    0.260 / 0.153 ns
partition skew, slow / fast               0.171 / 0.075    0.150 / 0.073 ns
gate enables, setup slow / hold fast      +2.653 / +1.267  +2.653 / +1.267 ns
gate clock pins, slow                     1.873 to 1.948   1.873 to 1.948 ns
partition utilization                     51.1%            51.2%
static IR drop, partition / top           0.044 / 0.113%   0.043 / 0.113%
power, block / partition, workload        266.15 / 55.05   265.91 / 54.99 mW
========================================  ===============  ===============

Flat timing in every mode and corner, the worst endpoint of each clock:

======  ======  =======  ======  ===============  ===============
mode    corner  clock    check   release 1.3, W5  release 1.4, W6
======  ======  =======  ======  ===============  ===============
func    slow    clk_dsp  setup   +0.010           +0.093
func    slow    clk_pkt  setup   +0.598           +0.598
func    slow    hclk     setup   +1.743           +1.743
func    slow    clk_dsp  hold    +0.247           +0.247
func    slow    clk_pkt  hold    +0.246           +0.354
func    slow    hclk     hold    +0.495           +0.495
func    fast    clk_dsp  setup   +2.937           +2.959
func    fast    clk_pkt  setup   +2.789           +2.788
func    fast    hclk     setup   +3.616           +3.616
func    fast    clk_dsp  hold    +0.083           +0.118
func    fast    clk_pkt  hold    +0.089           +0.115
func    fast    hclk     hold    +0.172           +0.172
shift   slow    clk_dsp  setup   +19.875          +19.899
shift   slow    clk_pkt  setup   +19.300          +19.298
shift   slow    hclk     setup   +19.711          +19.711
shift   slow    clk_dsp  hold    +0.247           +0.247
shift   slow    clk_pkt  hold    +0.246           +0.354
shift   slow    hclk     hold    +0.495           +0.495
shift   fast    clk_dsp  setup   +21.516          +21.538
shift   fast    clk_pkt  setup   +21.361          +21.362
shift   fast    hclk     setup   +21.484          +21.484
shift   fast    clk_dsp  hold    +0.083           +0.118
shift   fast    clk_pkt  hold    +0.089           +0.115
shift   fast    hclk     hold    +0.172           +0.172
======  ======  =======  ======  ===============  ===============

Every entry stays at or above release 1.3's worst figures (setup +0.010 ns, hold
+0.083 ns). Two ``clk_pkt`` setup entries are 1 and 2 ps below release 1.3's own entries.

The top's setup margin is now on ``ctl_present`` into dish 0 (+0.049 ns), where release
1.3's was on ``cfg_wdata[18]`` into dish 1. Its hold margin is on ``s0_axis_tdata[37]``
into the top's ingress register, as before. The partition's power is 54.99 mW against
55.05 mW, the repairs' extra hold buffers and a new placement about even.

Not as asked
------------

* Four figures of release 1.3's README table came out worse, each within its bound. The
  ``clk_dsp`` insertion is 4.869 ns against 4.852 ns (bound 5.1 ns) and the block skew
  0.260 ns against 0.243 ns (bound 0.7 ns), because the partition's new tree reaches its
  latest leaf 0.017 ns later; the partition's own skew fell from 0.171 to 0.150 ns. At the
  fast corner, which release 1.3's record gave, the insertion is 2.135 ns against 2.113 ns
  and the block skew 0.153 ns against 0.130 ns. An
  earlier partition tree, by aiming the root delay lower, would give back those 0.017 ns
  but take the same from the top's setup margin, which is now on ``ctl_present`` into
  dish 0 (+0.049 ns) and would fall below release 1.3's +0.029 ns, so it was not tried.
  The partition's scan shift setup is +18.881 ns against +18.911 ns, on a ``rst_dsp_n``
  path of the new placement, against 40 ns. Utilization is 51.2% against 51.1% (bound
  52%), from the hold buffers that the 0.1 ns margin adds.
* Release 1.3's README gave the partition's scan shift slack as +19.21 ns, release 1.2's
  figure; W5 measured +18.911 ns.
* The port-register clock arrivals still differ from release 1.2's and now from release
  1.3's by more than 0.05 ns (pending ``dish_views.port_clock_arrival``, with the figures
  of Runs, Configuration budget of the partition for release 1.4). The top's sign-off and
  flat timing pass with the new views.
* The partition's abstract equals release 1.2's in outline, pins, layers and
  obstructions, and its antenna lines come from the new routing, as in release 1.3.
* The top's mutant 99 survives with a written cause and no proof, and the partition's 100
  is not equivalent: it differs only after 2^32 writes without a descriptor, which no
  short run reaches (above).
* The top's survivors 99 and 110 of release 1.3's draw are 98 and 107 in release 1.2's,
  under which earlier records name them; this record uses release 1.3's numbers.
* The release run left the kit's extra DRC rules out, as a release run over 10,000 cells
  does.

CI passed on 624c50c itself in 1,248 s on this machine, of which the partition bench took
675 s, nearly all of it the C++ build of the bench. A later commit builds that bench at
-O0, which changes no check: CI on that commit (0b627ba) passed in 627 s, the partition
bench in 84 s.
