Release 1.2
===========

**Release 1.2 is signed off at both levels:** ``dbf_dish`` and ``lychee_dbf`` reached
SIGNOFF PASS in one clean run under the release bars. One item of the project's own
checks stays open (below).

Release 1.2 is commit 9ab1b7e: the commit on which one whole ``make signoff`` ran from a
clean checkout with an empty build folder (run W4, 00:05 to 00:50 UTC, 2,680 s), with
sign-off's ``--release`` at both levels, followed by ``make handoff`` and ``make
handoff-check`` on the same build (run H3), and on which CI passed in a fresh clone with
an empty home folder (931 s). Later commits add only these records, the README, the
integration notes, the picture, the tools document and one sentence of the Interface
specification (section Dish registers) on when an idle-cycle read counts as an underrun.
A first attempt of W4 on commit 3b1c4c9 stopped at its first sign-off run, because
``make signoff`` still passed ``--record`` beside ``--release``, which sign-off refuses
("CI and releases compare figures with the record; write it in a run of your own");
9ab1b7e drops it. The figures in ``runs/signoff.csv``
that W4 compared with were written before, in runs of their own with ``--record`` on the
same layouts.

Release 1.2 mends one design fault of release 1.1 in the RTL and carries the change into
release 1.1's routed partition as a functional ECO. The top keeps release 1.1's layout.
Everything else of release 1.1 stands: ports, pins and abstract, the top's netlist,
placement and wiring, and every other RTL file.

The fault and the change
------------------------

After a time load that moved T, and so s, by exactly two, release 1.1's partition gave
that sample time the FIR history {x(s), x(s - 2)}, where the Specification (section FIR)
gives {x(s), x(s - 1)}; its ``tap_data`` and sums were wrong in all four dishes. The idle
read of each polarization, which fetches the skipped sample, was decided and addressed in
the cycle before the time bus brings the next T, from the time register that still held
the previous T, so it fetched s - 1 only when T stepped by one. A count step and a rate
step were right; a time load of two, or a load and a delay step that together moved s by
two, were not. The partition's bench found it (``+test=time_step``) after release 1.1 was
signed off; it stood as a listed miss and in the pending list.

Commit dd1bf0a changes ``dish_read_port`` only. The idle read now always fetches s' + 1,
the sample after the last main read, and the next main read takes it into the history
when s has advanced by two, whatever moved T or the delay. Only an idle read that the
history takes counts as an underrun, as before. Ports, pipeline offsets, the time bus and
the Specification are unchanged, and the time inputs still go straight into registers,
so the arc behind the top's worst setup path of release 1.1 (``time_sample`` into a
partition) keeps its slack: the largest setup constraint of a ``time_sample`` pin in the
partition's slow view went from 2.059 to 2.042 ns, each pin's by -0.096 to +0.002 ns. The
design review lists the fault as F1; the README records the change under RTL freeze.

Tests
-----

* The model's tests work out by hand the history and filter output after steps of s of
  0, 1, 2, 3, 1000 and -5, each made once by a time load and once by a delay commit, and
  confirm the reference model (``test_history_after_a_step_of_s``).
* The partition's bench runs ``time_step`` as an ordinary run, its list of misses is
  empty, and every run draws time loads and delay commits of each step (Runs, Partition
  testbench, run B2). With release 1.1's read port, ``time_step`` and ``datapath`` fail.
* The top-level bench loads the time over AHB-Lite by steps of 0, 1, 2, 3, back 48 and
  forward 524,239 inside its ``seconds`` run, and checks both beams against the model
  (Runs, Top-level testbench for release 1.2). With release 1.1's read port it fails
  after both loads of two.
* Both levels carry their mutant bars and coverage with their own bench alone; the top's
  extra bench is gone from its sign-off configuration.

===========================  =============  ==============  =====
figure                       partition      top             bar
===========================  =============  ==============  =====
mutants, all modules         28 of 30       26 of 30        26
mutants, control logic       18 of 20       18 of 20        14
lines covered                99.7%          97.4%           90%
branches covered             99.4%          96.6%           90%
===========================  =============  ==============  =====

The ECO
-------

``make`` builds the partition's release layout as a scripted stage
(``flow/dbf_dish/eco.tcl``, rule in ``flow/dbf_dish.mk``) that a clean checkout repeats:

1. Start: release 1.1's routed partition as run W3 signed it off, archived as its DEF in
   ``flow/release_1.1/`` (generated, with the command that wrote it and its sum). ``make
   release-1.1-start`` unpacks it and stops on any difference from the sum; a copy with
   one changed byte was seen to fail::

       dbf_dish.lef: sum 19ab1702a05d... differs from release 1.1's 277b340119e0...
       make: *** [flow/release_1.1.mk:12: build/release_1.1/dbf_dish.lef] Error 1

2. The new RTL is synthesized as before (``files.synth``). The netlist that the start
   takes on is that synthesis with the start's scan: each register becomes the scan flop
   that the start has for it, with its scan data and enable, and each scan output is
   driven as in the start (``flow/dbf_dish/eco_netlist.py``).
3. The layout tool carries the changed cones into the start's database: of 28,869
   inputs of registers, macros and ports, 89 get another signal; 210 gates of the new
   netlist come in, gates proved equal by its solver stay, and 97 start gates that then
   drive nothing go. Every start cell is locked; only new cells are placed, with fillers
   making room, and only changed nets are routed.
4. The edit's own setup miss, -0.108 ns into ``read_index[31]`` of polarization 1
   through release 1.1's incrementer of the last main read, is repaired on extracted
   wires with the start still locked (150 buffers, no start cell resized or moved), then
   routed again. Antennas: none (the stage stops on any, and has no repair step of its
   own, since none was needed). Fill, global connections, and a trace of the four scan
   chains (1314, 1314, 1466 and 1465 flops, as in release 1.1) close the stage.

Sign-off's ``[frozen]`` table on the start keeps ports, pins, pin order, outline, clock
tree and placement; the 97 removed gates are listed under ``except`` with the reason.
Its figures:

==============  =====
figure          value
==============  =====
cells added     476
cells removed   101
cells resized   0
cells moved     0
nets rerouted   1,063
==============  =====

The layout tool reported 700 nets with other pins after the new netlist came in, 471 of
them with detailed wires to remove; the repair's 150 buffers changed more nets, and the
detailed router also took up and rerouted neighbours of changed nets to clear spacing, so
sign-off finds 1,063 nets whose wires differ from the start's.

Sign-off counts four cells removed beyond the 97 start cells that its placement item
lists and that the stage removed; its report does not name them, and the DEFs show no
other start cell gone but fillers. The added cells are the
210 gates of the new cones, 6 tie cells, 110 inverters of the carried-in logic and the
150 repair buffers. Besides the registers whose next state the change alters
(``read_index``, ``underrun``, ``skip_issued``, ``read_issued`` of both ports, and the
alignment buffers' read address and enables), the added cells also reach registers that
share a rebuffered input net with them (``last_main``, ``history_hold``,
``history_double``, ``sample``, ``u_phase_table.row``) and the phase table's tied pins,
whose tie nets the repair buffered.

In run W4 the stage took 13 s of wall time after synthesis (start netlist, scan netlist
and the edit with its repair and routing), against 44 s for the whole partition layout of
run W3 from its synthesized netlist to the final database (floorplan, placement, clock
tree, both routes, fill and the final report). The GDS merge, 9 s, is the same in both.

The partition's abstract equals release 1.1's byte for byte (``check-dish-abstract``, in
the own checks); the abstract script now writes the supply pins after the signal pins,
since a database read from DEF lists them first.

Run X1
~~~~~~

Run X1 of the run table is the ECO layout in the working tree before W4. Sign-off on the
layout of commit 4d44ef4 (``--only`` all but the bench-driven groups) passed equivalence
with the new synthesis, ``rtl``, ``frozen``, slack at every mode and corner, electrical,
routing, antenna, DRC and LVS; gate simulation, power and drop could not run, because
the partition's bench was being rewritten then and did not build. With the benches of
release 1.2 in place, a whole run of the partition with ``--release`` ended SIGNOFF PASS,
31 checks. Its figures, and the top's with each partition counted at its own run's
power, were written to ``runs/signoff.csv`` by runs of their own with ``--record``; W4
compared with them.

The top
-------

The top's synthesis and layout read release 1.1's partition views, archived beside the
start, and rebuild release 1.1's top exactly: its DEF equals run W3's byte for byte
(``check-top-reproduced``). Its GDS merges the new partition GDS, and its sign-off, flat
timing and own checks read the new partition's views, netlist, SPEF and GDS. The new
views call for no change at the top.

Sign-off refuses a frozen start that equals the final DEF byte for byte ("frozen.start is
the final layout itself"), which a kept layout always does. The top's ``[frozen]`` table
therefore starts from release 1.1's routed netlist, also archived, and keeps ports, logic,
netlist and clock tree; placement and every layer rest on ``check-top-reproduced``, which
compares the whole DEF.

Timing before and after
-----------------------

Slack at each mode and corner, from sign-off's slack check in run W3 (release 1.1) and
run W4 (release 1.2), in ns:

======  ======  ======  =============  =============  ============  ============
mode    corner  check   partition 1.1  partition 1.2  top 1.1       top 1.2
======  ======  ======  =============  =============  ============  ============
func    slow    setup   +0.223         +0.358         +0.093        +0.093
func    slow    hold    +0.241         +0.241         +0.247        +0.247
func    typ     setup   +2.052         +2.050         +1.958        +1.958
func    typ     hold    +0.150         +0.151         +0.199        +0.199
func    fast    setup   +2.756         +2.756         +2.689        +2.689
func    fast    hold    +0.062         +0.073         +0.091        +0.091
shift   slow    setup   +19.214        +19.211        +19.199       +19.199
shift   slow    hold    +0.241         +0.241         +0.247        +0.247
shift   typ     setup   +20.623        +20.617        +20.598       +20.598
shift   typ     hold    +0.150         +0.151         +0.199        +0.199
shift   fast    setup   +21.364        +21.361        +21.329       +21.329
shift   fast    hold    +0.062         +0.073         +0.091        +0.091
======  ======  ======  =============  =============  ============  ============

The partition's worst setup path is the phase table's read data into ``row`` in both
releases (``row[2]`` at +0.223 ns in W3, ``row[18]`` at +0.358 ns in W4); the edit's
repair buffered a net that those paths share. Its worst fast hold path moved from
``cfg_wdata[18]`` into the table's data pin (+0.062 ns) to ``time_sample[6]`` into
``sample[6]`` (+0.073 ns). The top's worst paths do not run through a partition's arcs,
and its slack is unchanged at every mode and corner.

Flat timing of the whole hierarchy (the project's own check, every leaf with its
extracted wires): setup +0.093 ns in both releases; hold at the fast corner +0.084 ns in
W3 and +0.082 ns in W4 (``clk_dsp`` +0.085 to +0.082 ns, ``clk_pkt`` +0.084 ns in both).
The trunk and enable reports are unchanged but for the fast-corner ``clk_dsp`` skew
inside each partition, 0.076 to 0.079 ns.

Verdicts of run W4
------------------

==============  ==============  ========================================================
level           verdict         checks
==============  ==============  ========================================================
``dbf_dish``    SIGNOFF PASS    31 pass with ``--release``: ``frozen`` and ``record``,
                                DRC and LVS included (not applicable: rebuilt, levels,
                                faults)
``lychee_dbf``  SIGNOFF PASS    32 pass with ``--release``: ``frozen``, ``levels``,
                                ``record``, DRC and LVS of the whole block included (not
                                applicable: rebuilt, faults)
==============  ==============  ========================================================

``make signoff`` ended with ``partition 0, top 0, own checks 2``. Of the own checks, the
trunk report fails on its six fast-corner gate arrivals, as listed below; enable report,
flat timing, clock slew, floorplan figures, scan shift of both levels, the four-state
reset check, the mutant proofs, the partition's bench (12 passed, 0 failed, 0 listed
misses), ``check-dish-abstract`` and ``check-top-reproduced`` pass.

Excerpts of the sign-off reports of run W4::

    SIGNOFF PASS dbf_dish: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lychee_dbf: 32 passed; not applicable: rebuilt, faults
    dbf_dish   frozen  placement: frozen.except allows 97 changes
    dbf_dish   mutants all 93.333 % (at least 85), 28 of 30 caught
    dbf_dish   mutants control 90 % (at least 70), 18 of 20 caught
    lychee_dbf mutants all 86.667 % (at least 85), 26 of 30 caught (0 others proved
               equivalent, 1 set aside)
    lychee_dbf mutants control 90 % (at least 70), 18 of 20 caught (1 others proved
               equivalent)
    lychee_dbf levels  dbf_dish build/signoff/dbf_dish/report.json says PASS
    lychee_dbf frozen  ports, logic, netlist, clock_tree: 0 changes

The top's mutant set aside, 27, inverts one address pin of a partition's phase table,
which only renames the table's rows. Its four survivors over all modules (4, 9, 11, 23)
and two in control logic (98, 107) are given with their causes in Runs, Top-level
testbench for release 1.2.

Other figures of W4: partition 45,174 placed cells, 717,103 um2 of cells, 38,142
synthesized cells, power 68.8 mW at its workload, static drop 0.047%; top power 321.2 mW
with its four partitions, static drop 0.118%, 179,689 cells over all levels.

Hand-off
--------

Run H3, on the build of run W4: ``make handoff`` took 190 s and ``make handoff-check`` 54
s, and the check passed for both levels at every corner and mode. The block's abstract
(``lef/lychee_dbf.lef``), the partition's abstract (``lef/dbf_dish.lef``) and
``pin_order.txt`` equal those of release 1.1's hand-off (run H2) byte for byte; the GDS,
the Liberty views, the netlists and the SPEF are new.

Pending list
------------

==================================  ==============================================================
item                                cause
==================================  ==============================================================
``trunk_report.fast_gate_arrival``  The gates are reached at 0.819 to 0.869 ns at the fast corner,
                                    against 1.6 to 2.0 ns. Kit cells run 2.2 to 2.4 times and wire
                                    1.24 to 1.38 times faster there, against the window's 1.25; of
                                    three attempts the best reached 1.00 to 1.04 ns and was not
                                    taken (Runs, Clock trunk at the fast corner).
==================================  ==============================================================

The row ``dish_bench.time_step`` of release 1.1 is closed and removed.
