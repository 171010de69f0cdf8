Partition testbench
===================

Run B1 of the run table: the partition's own testbench, ``tb/dish/dbf_dish_tb.sv``, becomes
the bench of ``designs/dbf_dish.json``, and the top-level bench is no longer an extra bench
of the partition, so the partition's mutant and coverage bars rest on its own runs alone.
Measured with ``signoff run signoff/dbf_dish.toml --only design,bench,coverage,mutants``
on commit a09f8cd (first form) and on commit 50d7e30 (with the checks for survivors 18
and 21); the draw is sign-off's own, unchanged since release 1.0.

The bench
---------

The bench drives ``dbf_dish`` as the top does (Interface specification, section Partition
ports): ``clk_dsp`` at the period that sign-off passes, ``clk_pkt`` at 8.0 ns at a phase
drawn for each run, the time bus with swaps, delay commits and time loads, configuration
requests, LMS-timed weight writes, ``ctl_present`` and beats only where the top's ingress
could give them. Its expected values come from the Specification's arithmetic, which each
run first checks against 256 vectors that the reference model writes
(``tests/dish_cases/generate.py``). It judges ``tap_`` and ``sum_`` in every cycle at the
exact offsets of the section Pipeline offsets, each read as valid, invalid or, where the
crossing leaves the cycle open, either. It checks every configuration access, counters as
ranges that are exact whenever the bus is quiet, ``in_tready`` against the free-entry rule,
``ctl_idle``, and the values that the Interface specification now states where it had left
them open (outputs after reset and while reads are invalid, ``cfg_rdata`` between accesses
and for a counter read answered during a packet-side reset, ``in_tready`` after a reset,
``ctl_idle``, ``test_mode`` with the resets released, the bring-up threshold and the time
a first packet's samples take to count in W). Nothing is judged before the reset has acted,
and a watchdog ends a run after 3 ms.

=============================================  ======================================================
run                                            content
=============================================  ======================================================
``test=workload``                              packets back to back (``FIGURE dish_cycles_per_sample``
                                               0.934), then real-time streams with delay ramps, weight
                                               updates and swaps; the power workload
``test=registers``                             reset values, every register and width, the table
                                               against its holding register, unused offsets
``test=packets``                               header and framing faults, cut packets, one
                                               polarization in a row, missing ``tlast``, early cuts
                                               read at their first samples, 65,600 one-beat packets
                                               through the wrap of ``COUNT_BAD``
``test=presence``                              absence, shut-down and bring-up mid-packet, bring-up
                                               while a cut packet drains, a sweep of offsets
``test=datapath``                              the read window's edges, first samples of new runs,
                                               delay commits at the sample-time boundary, weights at
                                               the boundary w <= a(T) + 6 + p
``test=packets +test_mode``                    the packets run with the reset synchronizers bypassed
``test=resets_dsp``, ``resets_pkt``,           each reset alone and both, from random starts, two
``resets_both``                                seeds each, at the minimum length in mid-packet and in
                                               every cycle of the descriptor and counter handshakes,
                                               each followed by an access in the first cycle after
                                               release
=============================================  ======================================================

The twelve runs take 2.6 s together in sign-off's bench check. 1,500 further runs over
other seeds and ``clk_pkt`` phases, and each new check at 40 phases, passed while the
bench was written; ``workload``, ``registers`` and ``resets_pkt`` also pass in the
four-state simulator. Sign-off's gate-level runs of the bench pass on the synthesized and
the final netlist (Runs, Release 1.1).

Figures
-------

=============================  =====================  =====================  ==========
figure                         a09f8cd                50d7e30                bar
=============================  =====================  =====================  ==========
mutants caught, all modules    26 of 30               28 of 30               26
mutants caught, control logic  18 of 20               18 of 20               14
lines covered                  99.7%                  99.7%                  90%
branches covered               99.4%                  99.4%                  90%
=============================  =====================  =====================  ==========

Survivors of the 1.0 draw
-------------------------

Release 1.0's bench, the top-level one, left 11, 18, 21, 23 and 28 over all modules, and
100 and 109 in control logic (Runs, Partition mutants).

===  ========================================  ==============================================
#    verdict with the partition's bench         how, or why not
===  ========================================  ==============================================
23   caught (``resets_pkt``)                   Counter reads answered at once during a
                                               packet-side reset return the last snapshot or
                                               0, which the bench checks.
18   caught (``presence``)                     A packet's first beat taken at the first
                                               ``clk_pkt`` edge after the ``clk_dsp`` edge that
                                               samples ``ctl_present`` = 1, while a cut packet
                                               drains, must count good; the mutant counts it
                                               bad.
21   caught (``datapath``)                     With its request cut to one cycle, the engine
                                               no longer waits for the acknowledge and writes
                                               a new run about 40 ns early; reads of its first
                                               samples before the stated bound must give 0.
11   survives, proved equivalent at module     The unreset first stage differs only while
     level (``make mutant-proof``)             ``window_valid`` is 0; the proof holds with
                                               every input free, and W, R and mature reach the
                                               outputs only through the read port's term that
                                               needs ``window_valid`` (read from the RTL, not
                                               proved). Tried: core resets from random starts,
                                               at 4 quiet points and 40 points in traffic.
28   survives, proved equivalent at module     As in release 1.0.
     level (``make mutant-proof``)
100  survives (control)                        Shows only after 2^32 samples without a
                                               descriptor.
109  survives (control)                        The parser's ``beat_valid`` without reset is
                                               cleared in the first ``clk_pkt`` cycle of any
                                               reset, while every reader of it is held in the
                                               same reset. A lemma to that effect passed by
                                               k-induction in a scratch proof, not kept in the
                                               project.
===  ========================================  ==============================================

Mutant 14 (the counters' reset through the ``test_mode`` bypass) and 99 (the top bit of
``COUNT_BAD``), caught in 1.0 by the top-level bench, are caught here by the ``test_mode``
run and the flood of one-beat packets.

A design fault
--------------

The bench found one fault of the frozen RTL. After a time load that moves T by exactly
two, with the delay unchanged, s moves by two and the FIR history must become {x(s),
x(s - 1), ...} (Specification, section FIR); the partition gives {x(s), x(s - 2)} for that
one sample time, so ``tap_data`` and the sums of that sample time are wrong. The skip read
is decided and addressed from the time register, which in that cycle still holds the
previous sample time's T, so it is made only when T stepped by one. Steps of two that come
from the rate, in the workload's falling delay ramp, are right. The run ``+test=time_step +seed=9`` shows it (24
mismatches, the first at T 3143). It stays in the bench as a listed miss: ``make
bench-dish`` runs it and reports it as MISS, and its row is in ``signoff/pending``. It is
not among sign-off's runs, because sign-off's mutant check needs every run to pass on the
RTL; the other runs keep their time loads away from a step of two. The RTL stays frozen in
this release.

Run B2
------

Run B2 of the run table: the partition's bench for release 1.2, over the RTL of commit
dd1bf0a, whose read port now fetches the sample after the last main read in every idle
cycle and lets the next main read decide its use. The run ``+test=time_step +seed=9``, the
listed miss of B1, passes on that RTL and is now an ordinary run of
``designs/dbf_dish.json``. The list of misses in ``tb/dish/run.sh`` is empty, and a listed
run that passes still fails the script (seen on the mended RTL with B1's list, before the
list was emptied). Figures come from ``signoff run signoff/dbf_dish.toml --only
lock,design,bench,coverage,mutants -j 4`` with the partition's bench alone (no extra
bench, no kept module, no exclusion, sign-off's own draw), and from ``make bench-dish``.

Steps of every size
~~~~~~~~~~~~~~~~~~~

B1's runs kept a step of two away in one place only: the datapath run drew its time loads
from a step of 0, a step back of 0 to 40, a step of 3 to 43 and a far jump, so no load
moved T by one or two. Its commits went to any delay from 110 to 170, which made a step of
two now and then but not on purpose. The case generator made no steps at all. Now the
runs draw every time load and commit from a step of s of 0, 1, 2, 3, a larger step and a
step back:

* ``datapath`` makes 18 time loads, three of each size (two of the larger ones are far
  jumps, after which the stream starts again), and 24 commits, four of each size.
* ``time_step`` makes loads of two with the delay still, loads of 0 to 3 on the integer
  steps of a rising and of a falling delay (where a load of three and a load of one
  move s by two), and commits one sample below the delay in use. It then repeats loads
  and commits of two while every read is invalid, where each such step must count two
  underruns.
* ``packets`` and ``presence`` each run one stream with a drawn commit every 150 to 250
  cycles, and every in-traffic round of the reset runs starts with a drawn commit.
* ``workload``: B1's delay ramps ran for 18,000 cycles behind a stream of about 10,000,
  and went 70 samples up and 88 down from the stream's delay. The falling ramp's steps of
  two were therefore all made on invalid reads, and B1's remark that they are right
  rested on zeros. The ramps now run while the stream does, eight times up at 1/4 and
  down at 5/16 sample per sample time between delays of 110 and 170.
* ``tests/dish_cases/generate.py`` also writes ``history.hex``: 96 steps of s, 16 of each
  size, some across the wrap of the index, with the history that the reference model
  then holds. Every run first checks the bench's own history rule against them, as it
  checks its arithmetic against ``arithmetic.hex``.

Each run prints the steps of s that it made. The counts below are from sign-off's bench
check, with the number of skipped samples (one read per polarization) that were read as
valid, which are the ones that test the history rather than zeros.

=======================================  ==========  ==========  =====================  ==========  ==========  ==========
run                                      step 0      step 1      step 2 (valid skipped  step 3      larger      back
                                                                 reads)
=======================================  ==========  ==========  =====================  ==========  ==========  ==========
``test=workload,seed=2``                 492         7,311       504 (988)              0           1           10
``test=registers,seed=3``                25          6,232       84 (0)                 0           4           6
``test=packets,seed=4``                  6           49,596      2 (3)                  2           1           4
``test=presence,seed=5``                 6           16,479      2 (4)                  2           1           2
``test=datapath,seed=6``                 39          14,323      45 (90)                8           8           9
``test=time_step,seed=9``                7           5,960       186 (100)              6           4           8
``test=packets,test_mode,seed=8``        6           49,467      2 (4)                  1           1           4
``test=resets_dsp``, seed 3              187         33,473      7 (8)                  7           6           51
``test=resets_pkt``, seed 5              11          45,950      7 (10)                 7           6           7
``test=resets_both``, seed 7             187         33,467      7 (8)                  7           6           51
``test=resets_alone``, seed 11           194         77,853      14 (18)                14          12          57
``test=resets_both``, seed 17            187         33,468      7 (8)                  7           6           51
=======================================  ==========  ==========  =====================  ==========  ==========  ==========

The registers run commits random delays and rates with no stream, so its steps of two
read nothing valid, and the workload makes no step of three because its rate stays below
1/2. Most steps back in the core reset runs are the commit of a new delay after each core
reset, which moves s back from T, where the cleared delay had left it.

Twelve runs
~~~~~~~~~~~

Sign-off takes twelve runs at most, and ``time_step`` made thirteen. The second pair of
single-reset runs (``resets_dsp`` with Verilator seed 11, ``resets_pkt`` with seed 13) is
now one run, ``resets_alone`` with seed 11. It runs the ``rst_dsp_n`` cases first, exactly
as the old seed-11 run did, and then the ``rst_pkt_n`` cases from where they left the
partition. Each reset alone and both together are still run twice in traffic, at the
minimum length, in every cycle of the handshakes and with an access in the first cycle
after release. Every run begins with both resets, and in the reset runs from a random
start state, so five runs now start at random where six did. The ``workload`` run stays
first. All twelve runs take 1.9 s in sign-off's bench check (``rtl_simulation_s``) and
2.2 s in ``make bench-dish``, against 40 s.

Figures
~~~~~~~

The middle column is B1's bench on the mended RTL, measured from a copy of the tree
outside the repository before the bench was changed.

=============================  ==================  ===================  ==================  ==========
figure                         B1, RTL of 1.1      B1's bench, dd1bf0a  B2, dd1bf0a         bar
                               (50d7e30, W3)
=============================  ==================  ===================  ==================  ==========
mutants caught, all modules    28 of 30            28 of 30             28 of 30            26
mutants caught, control logic  18 of 20            17 of 20             18 of 20            14
lines covered                  99.7%               99.7%                99.7% (767 of 769)  90%
branches covered               99.4%               99.4%                99.4% (331 of 333)  90%
runs                           12 and a miss       12 and a miss        12                  12
=============================  ==================  ===================  ==================  ==========

The mended read port moved the draw a little. Mutant 101, new in it, keeps a used idle
read from counting as an underrun. B1's bench survived it, because every step of two that
it made with invalid reads had no exact underrun check behind it. ``time_step`` catches
it with its steps of two while every read is invalid.

===  =========  ===================================================  ===============================================
#    draw       mutant                                               why it survives
===  =========  ===================================================  ===============================================
11   all        stage 1 of bit 5 of a write-count synchronizer has   B1's 11. Proved at module level
                no reset                                             (``make mutant-proof``, passes on this tree).
27   all        the write engine's ``enable`` stuck at 1 in          B1's 28. Proved at module level
                ``begin_descriptor``                                 (``make mutant-proof``).
100  control    bit 8 of the index receiver's ``written`` stuck at   Shows only after 2^32 samples without a
                0                                                    descriptor.
110  control    the parser's ``beat_valid`` has no reset             B1's 109. Cleared in the first ``clk_pkt``
                                                                     cycle of any reset, while every reader of it
                                                                     is held in the same reset.
===  =========  ===================================================  ===============================================

None of them can be reached by a short test, so no further test was written.

The 1.1 fault against the new bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new bench was also built, from a copy of the tree outside the repository, with the
read port of release 1.1 (the parent of dd1bf0a). ``time_step`` then fails with 105
mismatches (the first at T 3143, as in B1) and ``datapath`` with 9 (the first at T 10639,
after its time load of two), so the fault no longer rests on one run. The other ten runs
pass, the workload's steps of two from the rate included, as B1 claimed.
