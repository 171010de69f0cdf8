Release 1.9 (two mends, new top layout)
=======================================

Release 1.9 mends two faults that release 1.8 left: the delay of a dish that is absent
while T is loaded, and the one cycle of every packet that the descriptor toggle's extra
stage took from the beam output's tolerance of ``m_axis_tready`` low. Both mends are in the
top's RTL (commit 73a083a). The partition's RTL is unchanged, so release 1.9 keeps release
1.8's partition layout and views, and lays the top out anew on new base layers with
``REVISION`` 0x00000400 (commit c760de2). The square derivative takes the same RTL, with
``REVISION`` 0x00000300, and is laid out again at both levels (its partition from the
same RTL as before).

=====  ===========================================================  ==========
run    what                                                         level
=====  ===========================================================  ==========
B13    top bench: the new tests on the RTL of 41cf1e4 and after     top
       the mends
B14    tolerance probe on the mended RTL (and on 41cf1e4's and      top
       release 1.7's RTL)
E10    top with the mends, REVISION 3                               top
E11    E10 routed again with the slow drivers step                  top
E12    top with REVISION 4, the layout of the release               top
Z14    the derivative's partition and top on release 1.9's RTL      both
W18    sign-off of the partition, ``--release``, four modes         partition
W20    sign-off of the derivative's partition, ``--release``        partition
R22    record run of the top, every check but DRC, LVS and mutants  top
W19    sign-off of the top, ``--release``, four modes               top
R23    record run of the derivative's top                           top
W21    sign-off of the derivative's top, ``--release``              top
C8     the project's own checks on the block                        both
C9     the project's own checks on the derivative                   both
H12    hand-off of the block and its check                          both
H13    hand-off of the derivative and its check                     both
=====  ===========================================================  ==========

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Fault
     - Cause
     - Change
     - Test: before / after (run B13)
   * - delay of a dish absent while T is loaded
     - the partition brought D forward by rate x the change of T since D's last update;
       with its clock stopped it cannot tell a load from elapsed time, so a load moved D
       by rate x the jump
     - each partition's ``time_sample`` is a register of its own in the top, which carries
       T while the dish is present and, from the fall of ``ctl_present``, counts on by one
       each sample time without moving on a load; it returns to T at the first sample
       time after ``ctl_present`` rises, which the partition takes as one update; a load
       no longer restarts the bring-up's 48 open cycles
     - ``+test=bringup``: the load of +1,834,200 with dish 3 absent (read 0x2C99xxxx
       against Dint 0x00E0 to 0x00E9), the typical start, loads of +16 and -16, and
       twelve loads across a bring-up of all four dishes, 41 mismatches / pass
   * - ``m_axis_tready`` tolerance lowered to 17 cycles a period
     - the egress passed the descriptor toggle through one register more than the
       packer's cleared flag, which delayed every packet by one ``clk_pkt`` cycle
     - the packer keeps the flag and the toggle three ``clk_dsp`` cycles apart where it
       clears (the toggle has no reset and falls once the flag has stood three cycles,
       and the packer runs again three cycles later); the egress takes the toggle from
       its two-flop synchronizer
     - ``+test=packets``: 18 low cycles in every 237 over the whole period, then bounded
       random bursts: 6 packets lost, ``PACK_DROP1`` at 6 / pass

The reference model no longer moves an absent dish's delay with T, and its test of the
absent dish now expects one step across a load. All twelve runs of the top's bench pass in
12.1 s (2.1 s for ``bringup``, 1.2 s for ``packets``); on 41cf1e4's RTL the two runs fail
and the other ten pass. The cases' tests of small loads use +16 and -16 sample times,
because an access to an absent dish leaves a window of about 15 sample times in which it
may land; a load of a few sample times would need the beams to be caught. The ranges of
the large-load checks are 2 to 4 samples wide, so they catch rate x a jump but not an
error of a few rates. The case's back-pressure seeds were chosen by a scan of 40 seeds on
41cf1e4's RTL; the burst seed was the only one of 40 that caught it there.

Tolerance
---------

``make tolerance`` (``tests/tolerance/run.sh``) runs the top's bench with each burst length
N from 16 up, 12 seeds of each pattern: (a) one burst of N low cycles per period of 237,
its phase held 4 to 8 periods and moved on by 5 to 13 cycles over the whole period, and
(b) random bursts with at most N low cycles in any 237. A run counts as lost if a beam's
packet sequence has a gap. It fails if a run cannot be built, run or read.

===  ============  ============  ============  ============  ============  ============
N    41cf1e4 (a)   41cf1e4 (b)   1.9 (a)       1.9 (b)       1.7 (a)       1.7 (b)
===  ============  ============  ============  ============  ============  ============
16   0 of 12       0 of 12       0 of 12       0 of 12       0 of 12       0 of 12
17   0 of 12       0 of 12       0 of 12       0 of 12       0 of 12       0 of 12
18   7 of 12       1 of 12       0 of 12       0 of 12       0 of 12       0 of 12
19   11 of 12      0 of 12       9 of 12       0 of 12       9 of 12       0 of 12
20   12 of 12      1 of 12       10 of 12      0 of 12       10 of 12      0 of 12
21   12 of 12      2 of 12       12 of 12      2 of 12       12 of 12      2 of 12
===  ============  ============  ============  ============  ============  ============

The largest N without a lost packet is 17 on 41cf1e4's RTL and 18 on release 1.9's and
release 1.7's (run B14, on c760de2). Pattern (a) can step over a narrow weak phase, and
on 41cf1e4's RTL only 7 of 12 seeds found the loss at 18. Pattern (b) averages about 15
of its allowed lows per window and so mostly tests lows spread out. Each figure rests on
12 seeds.

Layouts
-------

E10, the top laid out with the mends, routed clean, but sign-off's timing (``--only
timing``) missed setup in ``func`` by 0.071 ns on four endpoints, from
``u_lms.weight_load_ack[2]`` to ``u_control.dish_timer[2]``: a chain of two ``inv_1`` repair
inverters on a wire of about 3.9 mm between the LMS region and the control had edges of
1.4 ns. The routed repair times nominal wires, and its 0.3 ns margin did not cover
sign-off's slow corner, which has 1.12 times the capacitance and the cut resistances. The
top's routed stage now takes the step that the derivative's top already takes: on the
scaled wires, each buffer or inverter on a path under the routed setup margin is made
stronger until its edge is within 0.75 ns (commit bf870ad). E11, the same layout routed
again, strengthened 44 drivers and passed all 96 timing items. E12 is the layout of the
release, with ``REVISION`` 4 from synthesis on (19 drivers strengthened), and passed the
same check.

The derivative's partition is synthesized again whenever any file of its source copy
changes, benches included, so Z14 laid it out again from the same RTL.

Sign-off
--------

Each level's sign-off ran under the release bars in all four modes, on the tree of commit
dd762fe (the record's figures committed after it in bc05f97).

==========  ==============  =========================================  ==========================
run         level           verdict                                    setup / hold (ns)
==========  ==============  =========================================  ==========================
W18         dbf_dish        SIGNOFF PASS, 31 passed                    +0.303 slow / +0.123 fast
W20         dbf_dish_sq     SIGNOFF PASS, 30 passed                    +0.099 slow / +0.109 fast
R22         lychee_dbf      record, 28 passed, figures written         +0.166 slow / +0.080 fast
W19         lychee_dbf      SIGNOFF PASS, 32 passed                    +0.166 slow / +0.080 fast
R23         lychee_dbf_sq   record, 27 passed, figures written         +0.096 slow / +0.046 fast
W21         lychee_dbf_sq   SIGNOFF PASS, 31 passed                    +0.096 slow / +0.046 fast
==========  ==============  =========================================  ==========================

W18 judged release 1.8's partition layout again and read every figure of W15 to the last
digit; W20 read release 2.0's figures of the derivative's partition (W13) to the last
digit, so Z14's partition repeats Z12's. The block's top reads 274.1 mW and an IR drop of
0.109%, the derivative's 271.5 mW and 0.115%. Both tops' benches catch 27 of 30 mutants
and 17 of 20 in control. Their survivors are the same six in both draws: in control
``update_taken`` stuck at 0 (``dish_reader.sv:202``), ``access_taken`` stuck at 0 and a
value after ``row_stale`` stuck at 1 in ``dish_phase_table``; in the whole draw a
descriptor acknowledge and a count synchronizer stage never reset and a case match in
``dish_write_engine``. The restart of the open cycles, whose inverted constant survived in
release 1.8, is gone.

Own checks and hand-offs
------------------------

C8 on the block passed every check but the two pending items (the trunk report's
fast-corner gate window, 0.791 to 0.873 ns, and the partition's utilization, 52.76%): flat
timing in four modes (+0.166 / +2.860 ns setup, +0.236 / +0.050 ns hold), enables (+3.300
setup, +1.248 ns hold), clock slew, configuration arrivals (``cfg_wdata`` 4.394 ns against
5.05 ns less 0.1), ``scan_en`` settling (3.406 ns over 29,395 scan flops) and its failing
case, scan shift of every chain and eight captures with their failing copies, the
four-state reset check, the mutant proofs, spares, the partition's bench and abstract, and
power and IR drop. The ``scan_en`` check first missed on its count of scan flops, which is
fixed in the check for the released block: the top now has 6,679 (133 more, the partitions'
time registers and the packer's clear history), and each partition 5,679. C9 on the
derivative passed every check but its two pending items (gates at 0.801 to 0.858 ns fast,
utilization 52.31%). H12 and H13 wrote both blocks' hand-offs and their checks passed.

Review
------

A review of the two mends worked both by reading the RTL and in a harness of
``top_control`` joined to the partition's reader through a clock gate: 60 seeds of 40
rounds each of a shut-down with a load near it, an absence with loads, packet-side resets
and accesses, and a bring-up with loads across it and just after the rise of
``ctl_present``, each checking that D moved by the rate once per sample time. Every round
passed; with the partitions on the shared time bus again, as in release 1.8, every round
failed. It found no fault, and three inexact sentences: the partition's bus differs from T
in the sample time of the rise and in that of a clearing ``CTRL`` write (both masked by the
hub), which the Specification, section Pipeline offsets, now says; the Interface
specification cited a section without the tolerance figures, which section Figures of the
Integration notes now holds; and "at every phase of the period" claimed more than 12 seeds
show, now "at phases spread over the whole period". It also found that an ``rst_dsp_n``
shorter than about 45 ns could let the packer resume on the egress's stale ready; that is
below the 320 ns minimum of the Specification, section Minimum reset length, and release 1.8
has it too. The packer's and egress's orderings were reasoned, not simulated, since a
simulation without delays cannot show them.
