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
