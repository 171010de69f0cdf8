Top-level testbench for release 1.2
===================================

The top-level bench gains a case of time loads, and its mutant bars now rest on its own
twelve runs. Release 1.1's figures (26 of 30 and 17 of 20) also counted an extra bench of
four random-start reset runs, which no longer stands in ``signoff/lychee_dbf.toml``.
Measured with ``signoff run signoff/lychee_dbf.toml --only lock,design,bench,coverage,mutants
-j 4`` from the repository's root, on commit 9ca87ee with the bench changes in the working
tree. The figures before come from the same command without ``lock``, on a copy of commit
58a2103 (the mended RTL and the bench of release 1.1, without the extra bench). The draw is
sign-off's own in both.

Time loads
----------

The new case runs inside ``test=seconds``, after the streams across the 2^32 wrap and the
second boundaries, so the bench keeps twelve runs. Ten ``TIME_LOAD`` writes over AHB-Lite
aim at steps of T of 1, 2, 3, 0, 2, 0, 3 and 1, a step back of 48 and a step forward of
524,240. Before each load, dish 0's delay is committed at 126 samples with a rate of
+1/40 or -1/40 sample per sample time, by turns, so its s holds or skips near the load.
Dishes 1 to 3 keep a constant delay. The backward load also adds 2^27 to the seconds,
which leaves T unchanged (2^27 x 67,500,000 is a multiple of 2^32) and keeps every
output timestamp new. After the large step the streams start new runs.

The commit and the load each land in a sample time that the bench cannot see, so the
generator models all 25 pairs of landings, and the packets must agree on one pair. The
packet after the commit tells the commit's landing, and the packets after the load tell
the load's through dish 0's delay. The output is off across the load and set again just
after a packet boundary, so the packer is idle and the first sample time after the load
starts a packet. Its sample 0 shows the FIR history that the step leaves (Specification,
section FIR), in both beams. At the end the bench prints the step each load made and fails
unless steps 0, 1, 2 and 3 all occurred. In the run every load settled on one pair:

==========  ===  ===  ===  ===  ===  ===  ===  ===  ====  =======
load        1    2    3    4    5    6    7    8    9     10
==========  ===  ===  ===  ===  ===  ===  ===  ===  ====  =======
aimed at    1    2    3    0    2    0    3    1    -48   524,240
made        1    2    3    -1   2    0    3    1    -48   524,239
==========  ===  ===  ===  ===  ===  ===  ===  ===  ====  =======

Where a load lands moves by a sample time with the phase of the clocks against the bench's
estimate of T, which is why each small step is aimed at twice. A landing outside the
modelled window (5 to 9 sample times after the write is issued) shows as a mismatch.

Built with release 1.1's ``rtl/dish/dish_read_port.sv`` (the parent of commit dd1bf0a) in
a scratch folder, the run fails at sample 0 of the packets after both loads of step 2, for
example beam 0 at T 92,543,360, seen 0xf9610407 where the model gives 0xfad104ae. On the
mended RTL it passes, and six random starts of it passed as well.

Other changes
-------------

* ``test=seconds`` sets the output just after a packet boundary following the core reset,
  and requires packet count 0 in the first packet of each beam (Interface specification,
  section Output packets). This catches mutant 103.
* ``tb/run.sh`` ran one run with empty plusargs once the extra bench was gone. It now adds
  only the extra runs that exist.

Figures
-------

=============================  ===================  ===================  ==========
figure                         58a2103, own bench   with this bench      bar
=============================  ===================  ===================  ==========
mutants caught, all modules    26 of 30             26 of 30             26
mutants caught, control logic  17 of 20             18 of 20             14
lines covered                  97.2%                97.4%                90%
branches covered               96.1%                96.6%                90%
=============================  ===================  ===================  ==========

The twelve runs take 7.1 to 7.3 s together in ``make bench`` (``test=seconds`` 0.8 to
0.9 s), and 6.1 to 8.0 s of simulation in the two sign-off runs of the bench check.

Survivors
---------

===  ===========================================  ==================================================
#    mutant                                       cause, and what was tried
===  ===========================================  ==================================================
4    dish 0's index receiver 0, ``desc_ack``      After a core reset the receiver copies the
     never reset                                  request into ``desc_ack`` while the partner is not
                                                  yet seen alive, so the stale value is gone before
                                                  any descriptor. Tried: the four reset runs from
                                                  six further random starts each.
9    dish 0's write engine 1, the case match of   Of the kind that ``tests/proofs/begin_descriptor.py``
     ``begin_descriptor`` stuck at 0 in the       proves equivalent for the partition's draw; not
     logic of ``run_ok``                          proved for this instance.
11   dish 3's reader, ``phase`` never reset       Differs only in the first cycle after a core
                                                  reset, while the dish is absent, its taps are not
                                                  yet valid and the delay is zero. Tried as for 4.
23   dish 3's receiver 1, second stage of the     Of the kind that ``tests/proofs/count_sync_stage.py``
     count synchronizer for bit 6 never reset     proves for the first stage of bit 5, since the
                                                  view is invalid until the next descriptor. Tried
                                                  as for 4.
98   dish 1's table, ``access_taken`` stuck at 0  A table read is taken a second time in the odd
     (control)                                    cycle of its acknowledge, which gives a second
                                                  acknowledge with the same data while no access
                                                  waits. Tried: 20 rounds of back-to-back table
                                                  reads and writes on dish 1 with other registers
                                                  between, which pass.
107  dish 3's counter snapshot, ``ack`` stuck at  A counter read answered within about one snapshot
     0 in ``snapshot_taken`` (control)            round of a packet's count returns the copy from
                                                  before it. In a scratch case, one of eight reads
                                                  begun 18 to 50 ns after the count caught it. The
                                                  count comes 88 ns after the last beat on the RTL,
                                                  but the interface specification gives no bound on
                                                  that time, so such a read may legally miss the
                                                  packet, and it is not in the bench.
===  ===========================================  ==================================================

The extra bench's seeds 13, 17, 23 and 19, run against these survivors with the new bench,
catch none of them.

Not run
-------

No gate-level runs and no ``--release`` run. The survivors' causes come from reading the
RTL and from the tests tried, and none has a proof of its own. The run table in
``runs/README.rst`` has no row for this record yet.
