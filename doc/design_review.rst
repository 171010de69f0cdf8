=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, and who worked concrete cases through it. Every finding of that first review changed
the plan. A second review of the corrected plan worked six more cases on resets, the read
window and the beam map, and a third review checked the change of the filter length and of
the floorplan sizes that followed the first synthesis. Later changes of the architecture
were reviewed in the same way, the power-recovery plan of release 1.3, the ECO-ready
base layers of release 1.5 and the metal-only change of the timebase of release 1.6. Each
table gives the failing case, its severity, the fix or the reason for none, and what
covers it. Testbench runs are named by their ``+test=`` argument.

Review of the plan
==================

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With one valid flag per buffer slot, polarization 0 of a packet pair was readable
       from 1.13 to 1.97 us after its first beat and polarization 1 from 1.98 to 2.82 us.
       Both are read at one sample time, so one of them read zeros at the head or tail of
       every packet, at any delay.
     - high
     - Validity per sample. The write index crosses as a descriptor on a break plus a
       Gray-coded count of writes, and sample i lives at address i mod 256. Both
       polarizations are now readable together for about 1.9 us.
     - ``+test=read_window``, the delay swept over the read window in both packet
       orders with zero underruns
   * - R2
     - The sample count of a DIFI timestamp wraps at 67,500,000 = 527,343 x 128 + 96, so
       after the first second no packet met the rule that indices are multiples of 128,
       and both beams went to zero.
     - high
     - Accept packet class 0x0002 with TSF = 1, form the continuous index
       (seconds x 67,500,000 + count) mod 2^32, and keep seconds and count in the
       timebase for the output headers.
     - ``+test=seconds``, streams across the 2^32 wrap of T and two second boundaries
       with the output timestamps checked
   * - R3
     - One read per polarization per sample time skipped a sample when the integer delay
       stepped down and repeated one when it stepped up, so the FIR saw non-consecutive
       samples for ``TAPS`` - 1 sample times per step.
     - high
     - The rate stays below one sample per sample time, the idle read cycle reads the
       skipped sample, and the history holds when s repeats.
     - ``+test=read_window`` (a falling delay ramp) and ``+test=writes`` (a rising one),
       both across integer steps against the model
   * - R4
     - Weights written while every dish was absent went to stopped partitions and were
       never reloaded. In pilot windows an absent dish's frozen taps moved its master
       weights.
     - high
     - Bring-up loads the dish's four weights from the master copies, the LMS engine
       skips absent dishes, and a write to an absent dish updates only the master.
     - ``+test=bringup`` (weights written with all dishes absent, then bring-up, and a
       window with dish 3 absent)
   * - R5
     - With ``rst_dsp_n`` alone a write engine waited forever for an acknowledge that the
       reset had cleared. With ``rst_pkt_n`` alone the packer went on writing a half packet
       after its pointers were cleared, and every later packet was 78 samples off.
     - high
     - The framing next to each crossing restarts with it. Write engines drop the packet
       in progress and resynchronize with a descriptor, and the packer drops a partial
       packet. A packet already on ``m_axis`` is finished when only ``rst_dsp_n`` is
       asserted.
     - ``+test=resets_dsp`` and ``+test=resets_pkt``, each reset alone at its minimum
       length in traffic and against each handshake, outputs matching the model from the
       next whole packet on
   * - R6
     - A round's updates land up to about 17 cycles after its window ends. A deferred swap
       at the window end applied beam 0's steps to the handover set, and a weight write
       just after windows were disabled was overwritten by the running round.
     - medium to high
     - Each round latches the beam-to-set map and addresses weights by set. Swaps,
       weight writes and pilot writes wait until the engine is idle.
     - ``+test=swap`` (a swap due inside a window, and every weight written right after
       windows are disabled in the middle of a round)
   * - R7
     - Shut-down waited for a packet boundary that never came when the source stopped
       mid-packet, so the dish stayed unmasked with its gate open.
     - medium
     - When present falls, the packet side drops the packet in progress at once.
     - ``+test=bringup``, a source stopped after beat 30, then shut-down and bring-up
   * - R8
     - Gates at 1.6 to 2.0 ns, a 0.25 ns gate cell and partition leaves at 2.1 to 2.6 ns
       put dish 0's earliest flop at 3.95 ns and dish 1's latest at 4.85 ns, a skew of
       0.9 ns against 0.7 ns.
     - high
     - The four partition clock pins within 0.15 ns of each other, partition skew at most
       0.35 ns, and one slow-corner leaf window of 4.2 to 4.85 ns for every leaf.
     - the trunk report at both corners after clock tree synthesis
   * - R9
     - Cells are about 2.05 times faster at the fast corner, against a window ratio of
       2.0 / 1.6 = 1.25. A trunk inside 1.6 to 2.0 ns at slow arrives at about 0.8 to
       1.0 ns at fast, and 1.6 ns at fast would need 3.3 ns at slow and 6.2 ns of leaf
       insertion.
     - high
     - None possible within the 5.1 ns insertion limit. The window is checked at both
       corners, the slow trunk is aimed high in its window, and the fast arrival stands
       as an open item with its measured figure and this cause.
     - the trunk report at both corners, and a pending entry while it misses
   * - R10
     - Two packets of one polarization in a row share one write port, so the order
       0, 0, 1, 1 averaged about 123 cycles per packet, 130 Msps against 135.
     - medium
     - The interface requires alternating polarizations, the parser counts violations,
       and without alternation the staging back-pressures with no loss.
     - ``+test=dish_rate`` (both orders back to back, ``COUNT_ORDER``, and the dish
       throughput figure, 0.935 cycles per sample)
   * - R11
     - A 256x32 pilot store is 416.64 um wide, wider than a 0.4 mm spine. In the strip
       under the spine it blocked Metal1 to Metal4 where 300 input signals climb.
     - medium
     - The spine is 0.5 mm wide and the stores stand unrotated in its north half, above
       the hub.
     - the floorplan check and the top's global-route congestion (runs T1 and T2)
   * - lesser
     - A 64-bit table row or the 40-bit delay, written as 32-bit words, could be read
       half old and half new.
     - medium
     - Holding registers, committed whole.
     - ``+test=writes``, table and delay writes during traffic
   * - lesser
     - Bring-up could unmask a dish before its pipeline had flushed, adding stale partial
       sums to the beams.
     - medium
     - The hub unmasks the dish 16 sample times after present is set.
     - ``+test=bringup``
   * - lesser
     - Gate enables fell before the pipelined partition resets released, so an absent
       dish's partition kept part of its logic in reset.
     - medium
     - All enables stay 1 from reset until every partition has released.
     - ``+test=bringup``, which starts from all three resets with every dish absent
   * - lesser
     - SRAM clock-to-output is 5.15 to 5.40 ns at the slow corner, which leaves no room
       for logic behind a macro output in a 7.407 ns cycle.
     - medium
     - Every macro output goes straight into a register.
     - slow-corner timing of the placed and routed partition (run P3 and later)
   * - lesser
     - The packet-side counters had no crossing to the configuration path, so reads could
       catch a counter mid-change.
     - medium
     - Snapshot by toggle request and acknowledge.
     - counter reads in ``+test=packets``, ``+test=bringup`` and ``+test=workload``
   * - lesser
     - A beam packet could start before it was complete and run dry on the bus, and the
       tolerated ``m_axis_tready`` low time was not stated.
     - medium
     - A packet leaves only when complete, and the tolerance is stated (16 cycles in any
       237).
     - ``+test=packets``, 16 cycles low in every 237 with nothing lost, then beyond the
       limit with whole packets dropped and the packet count advancing
   * - lesser
     - A loop figure read at the outputs misses the fixed offset from the buffer read to
       the weighting.
     - low
     - The figure adds that fixed offset.
     - ``+test=workload``, which prints the loop figure (36 cycles)
   * - lesser
     - Staging and receive FIFOs took about 38% of the partition's cell area.
     - medium
     - Staging cut from 32 to 24 samples (148 Msps), receive FIFO sized to the beats in
       flight (8).
     - the first synthesis cell count (run P1)

Second review
=============

The six cases of the second review were worked against the corrected plan. The plan
already handled five of them, and case 2 needed a fix in the RTL. Each case is now a rule
of the Interface specification, stated under the section that governs it: case 1 under
Read validity, cases 2 to 5 under Resets, case 6 under Partition ports.

.. list-table::
   :header-rows: 1
   :widths: 6 44 22 28

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - 1
     - A run-start test kept for ever would wrap after about 32 s of unbroken stream
       (2^31 samples at 67.5 Msps) and turn every read invalid.
     - already handled: the test applies only until the sticky mature flag is set, 256
       samples after a descriptor
     - ``+test=read_window``, reads across the run start after a descriptor. No
       simulation reaches 31.8 s, so the long case rests on the rule and was not
       simulated.
   * - 2
     - An AHB access in flight when ``clk_dsp`` or, for a packet-side counter, ``clk_pkt``
       was reset could end with OKAY and cleared data, because the core reset cleared the
       answer while its acknowledge was crossing.
     - fixed: such accesses end with ERROR, and the answer registers are reset only by
       ``hresetn``
     - ``+test=resets_dsp`` (a reset in each of 16 cycles of an access, and during a
       counter read) and ``+test=resets_pkt`` (counter reads during a packet-side reset)
   * - 3
     - After a ``clk_dsp`` reset alone, the packer could write the beam buffer while the
       packet side was still sending the old packet from unreset pointers.
     - already handled: the packer stays cleared until the packet side acknowledges
     - ``+test=resets_dsp``, ``rst_dsp_n`` while a packet is held on ``m_axis``
   * - 4
     - A partner reset reached a gated side whose gate was closed, so its half of the
       crossing was never cleared.
     - already handled: the gates open for partner resets
     - ``+test=resets_pkt``, ``rst_pkt_n`` with the output disabled and the packer gate
       closed, then no stale packet
   * - 5
     - With ``hreadyout`` behind the synchronized reset, a transfer in the first cycles
       after ``hresetn`` could be lost or answered before the slave was ready.
     - already handled: ``hresetn`` directly resets the AHB capture and ``hreadyout``
     - ``+test=resets_bus``, a transfer in the first cycle after the release
   * - 6
     - Partitions keeping their own copy of the beam map could disagree with the top after
       a reset or bring-up across a swap.
     - already handled: ``time_swap`` is a level and partitions keep no map state
     - ``+test=swap`` and ``+test=bringup`` (a dish brought up after a swap)

Review of the size change
=========================

The first synthesis put both levels at about twice their planned size, which led to
``TAPS`` = 2, a larger partition outline and a larger block. A reviewer who had no part in
that change worked the new sizes and the trunk through the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - The block grew to 4.4 mm wide. On the lower routing layers the wire of a trunk
       across it is too slow to reach the regional gates within the 2.0 ns bound at the
       slow corner, and only the upper metal layers meet it.
     - medium
     - The trunk is routed on TopMetal1 and Metal5 under a non-default rule of twice the
       width and spacing.
     - the trunk report at both corners
   * - S2
     - ``TAPS`` = 2 costs band-edge response. At a half-sample delay and 0.4 of the
       sample rate a two-tap interpolator has a gain of 0.31, against 0.62 with three
       taps.
     - medium
     - No change. The requirements' sizing rule picks the value nearest the planned size,
       and no filter response is specified. The Specification lists the loss as a
       consequence of the choice.
     - the first synthesis record (run P1)
   * - S3
     - The partition core was sized with a scan-flop cost of 20 um2 per flop, where the
       kit's figure is 14.5 um2, which made the core about 3.5% larger than needed.
     - low
     - The outline was derived again with the kit's figure: 1956.96 x 873.18 um.
     - run P3, 49.8% placed, and the floorplan check on the placed partition

Review of the power-recovery plan
=================================

Release 1.3 recovers power at the same function, timing and benches: a clock gate on the
storage of each staging FIFO, reads of the delay-phase table only when its row changes, and
polarization 1's idle read only when it is needed. The plan was first read against the
budgets and at mode changes, with the findings P1 to P5, which the plan took before work
began. A reviewer who had no part in it then worked the Specification's new text (sections
Bank gates, Reads of the delay-phase table and Idle reads of the alignment buffers) through
the RTL and release 1.2's layout, with findings T1, T2, B1, R1 and I1, each fixed before
the RTL was changed. A second reviewer, who had no part in the plan or its first review,
worked the changed text through copies of the RTL and found C1, T3 and I2.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - A bank gate costs 0.3 to 0.4 ns at the slow corner. Release 1.2 left 0.246 ns to
       the 5.1 ns insertion bound, and partition skew of 0.193 ns plus a gate passes
       0.5 ns.
     - high
     - Both bank gates are on ``clk_pkt``, which has no insertion window. No
       ``clk_dsp`` bank gate is built, so the six regional gates, their window and every
       ``clk_dsp`` leaf are as before. Each gate heads its own subtree, balanced against
       the free leaves, and the gated leaves are reported apart.
     - the trunk report of the new layout; the partition's stage report, gated
       ``clk_pkt`` leaves as rows of their own
   * - P2
     - A partition laid out anew moves its port arcs under the kept top, whose setup
       margin is +0.093 ns through ``time_sample``.
     - high
     - The root of each clock is delayed until the registers at the ports are clocked
       when release 1.2's were, no port register sits behind a bank gate, and no sizing
       recovery runs. The new views are compared with release 1.2's arc by arc.
     - ``make check-dish-views`` at slow and fast, against release 1.2 and, since
       release 1.4, against release 1.3, until release 1.5 laid the top out on the
       partition it carries and the comparison retired; flat timing and the top's
       sign-off with the new views, which pass
   * - P3
     - A gate enable can miss a synchronous clear: the staging FIFO clears on
       ``!enable`` and the write engine restarts when its partner goes absent.
     - high
     - The gated bank is the storage alone, which has no synchronous clear and changes
       only on a push, so the push is its enable. Pointers, count and space stay on the
       free clock.
     - the partition bench's ``resets_pkt``, ``resets_dsp``, ``resets_both``,
       ``resets_alone`` and ``presence`` runs, and the top bench's ``resets_pkt``,
       ``resets_dsp``, ``resets_all`` and ``resets_bus``, on RTL and netlists; the
       equivalence run of the staging FIFO
   * - P4
     - Nothing proves the new RTL against release 1.2's, and gates inferred by synthesis
       would break the rule that clock gates sit behind wrappers.
     - medium
     - Both gates are wrapper instances in the RTL, and synthesis infers none. Each
       changed module is proved against its release 1.2 version by sequential
       equivalence, the gates taken as enables.
     - the equivalence runs of the changed modules (tools/, section Equivalence against
       release 1.2)
   * - P5
     - The idle read's share was to be measured on release 1.1, which fails the
       workload.
     - medium
     - The share is taken from release 1.2's own per-instance power, with main and idle
       reads counted.
     - the power record of release 1.2 (Runs, Power of release 1.2)
   * - T1
     - After every reset release the partition sees two even cycles in a row. With the
       first wording, a read at the first was recorded, the second was skipped, and the
       row register, which loads in odd cycles, never took the read. After a lone
       ``clk_dsp`` reset and a re-committed integer delay (phase 0), the taps stayed zero.
     - high
     - The row register loads only in the odd cycle after a datapath read and records
       that read's row index. A read is needed until the row register has been loaded
       since reset.
     - the equivalence run of the table port, whose phase sequences include the two even
       cycles after a reset release; the partition bench's ``resets_dsp``,
       ``resets_both`` and ``resets_alone`` runs
   * - T2
     - A configuration read in an odd cycle changes the macro's output. With the first
       wording, a skipped read in the next even cycle let the row register take the row
       that software had read back.
     - medium
     - As for T1: the row register never loads after a configuration read.
     - the equivalence run of the table port; the partition bench's ``registers`` and
       ``datapath`` runs and the top bench's ``writes`` run, which read the table back in
       even and odd cycles while the taps and beams are checked at a constant delay
   * - B1
     - The first wording left the gated subtree unbalanced. The gate adds 0.11 to 0.19 ns
       at the fast corner, and scan hops from the parser's beat register into the
       staging storage had 0.147 ns of hold slack in release 1.2.
     - medium
     - The tree builder balances the gated subtree against the free ``clk_pkt`` leaves,
       and the stage report gives the gated leaves apart. Hold repair in the flow covers
       what is left.
     - the partition's stage report and sign-off's hold checks at the fast corner in
       ``func`` and ``shift``
   * - R1
     - The plan's push duty took 64 pushes a packet and the real-time packet period.
     - low
     - 65 pushes a packet: 29% at the full input rate, 27% at the real-time rate, 20.7%
       measured in the power workload.
     - the bench's ``workload`` run
   * - I1
     - The plan said the next T reaches the ports only after the idle read is issued. It
       is on the ports in polarization 0's idle cycle, and already in the partition's
       registers in polarization 1's.
     - low
     - Polarization 1's idle read is now issued only when it is needed. Polarization 0's
       stays, because its decision would need a same-cycle path from the ``time_sample``
       port, whose arc has 0.093 ns of margin at the top.
     - the partition bench's ``time_step`` run and the history checks of every run
   * - C1
     - Balancing the gated branches against the free ``clk_pkt`` leaves moves every free
       leaf later, the ``in_`` port registers too, and the root step could only add whole
       buffers and checked nothing for ``clk_pkt``.
     - medium
     - The receive FIFO's registers get a branch of their own from the ``clk_pkt`` pin,
       delayed to release 1.2's arrival, and the layout stops when either clock's port
       registers end more than 0.05 ns from their aim in the mean. Single registers
       still land up to 0.082 ns off (pending).
     - the partition's clock tree log, and ``make check-dish-views`` until release 1.5
       retired it
   * - T3
     - The wording left open whether a table write taken in the edge that loads the row
       register counts as before or after the load. Counted before, the written row is
       never read again at a constant delay.
     - low
     - Such a write counts as after the load, and the next even cycle reads again. The
       Memories table lists the reads after a reset and after a write.
     - the equivalence run of the table port, with that priority swapped as its planted
       fault; the partition bench's ``registers`` and ``datapath`` runs, which put eight
       writes in that edge; ``tests/proofs/table_row_stale.py``, whose control swaps it
   * - I2
     - A dish gate closed for an odd number of cycles gives two like cycles in a row, in
       which release 1.2's idle-read flag and row register are stale, so neither changed
       module equals release 1.2 for every phase sequence.
     - low
     - The Specification states the equality for the sequences a present dish sees
       (alternation, and two even cycles after a reset release), and the equivalence runs
       are constrained to them.
     - the equivalence runs of the read ports and the table port

Review of the ECO-ready base layers
===================================

Release 1.5 lays both levels out again with spare cells, a ``REVISION`` register whose
metal field is set in the metal layers, and the top's ``clk_pkt`` scan chains balanced, so
that a later release can carry a change as a metal-only ECO. A reviewer read the plan in
ordinary operation, at limits and mode changes and against the budgets, with the
requirements and the plan alone. The four serious findings M1 to M4 and the three lesser
ones L1 to L3 were each fixed in the plan before work began. The Specification, section
Spare cells, describes the result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M1
     - A spare flop with its clock tied off must be joined to a leaf of the tree when an
       ECO uses it. A leaf drives at most 8 sinks under the kit's fanout limit, which
       sign-off also checks on clock nets, and the partition's 2,628 ``clk_dsp`` flops
       and 3 macro clock pins fill about 330 leaves, most of them with 8. The ECO would
       make a leaf of 9 and fail the electrical check, and a new leaf buffer would change
       the base layers.
     - high
     - Spare flops are real sinks of the tree, each on the clock of the flops around its
       cluster and counted within the 8, with D tied low and the reset held inactive. An
       ECO changes only the flop's D, reset and Q.
     - the trial metal-only change at both levels, which puts a spare flop into use at
       each (``make eco-trial-dish`` and ``make eco-trial-top``; Runs, Trial metal-only
       change); sign-off's electrical check of the base layers at both levels
   * - M2
     - A spare flop marked ``dont_touch`` stops the tree builder, so the base layers
       could not be built with protected flops.
     - medium
     - Only spare gates, diodes and ties are ``dont_touch``. The flops are left free,
       and the spare check counts every kind of spare at every stage, so a flop removed
       or merged by the flow is found.
     - the spare check's count at every stage (``make check-spares``) on the first
       layout of each level
   * - M3
     - ``cfg_we`` and ``cfg_wdata`` have 0.11 and 0.13 ns over their arrivals on release
       1.4, counted from the partition's mean clock arrival. If the new partition's tree
       lands 0.12 ns earlier within its window, ``cfg_we`` needs 3.46 ns against its
       budget of 3.45 ns, and this shows only once both levels are laid out.
     - medium
     - The partition's mean ``clk_dsp`` insertion is held to release 1.4's within
       0.03 ns. The arrivals are measured on the new top, placed and its tree built on
       release 1.4's partition views, and the partition's budgets are set from them with
       0.1 ns of margin before the partition is signed off. The final layouts are
       measured again.
     - ``config_arrival`` on the top's tree stage (``make config-arrival-tree``), on the
       same top routed on release 1.4's views (``make config-arrival-routed``) and on
       the final layouts (``make check-config_arrival``)
   * - M4
     - At a 200 um reach an ECO's nets run 200 to 400 um. A ``sg13g2_nand2_1`` input
       (0.24 um2 of gate) reaches the kit's antenna ratio of 200 with about 240 um of
       Metal2, and a diode added later is a new cell, which the base layers do not
       allow.
     - medium, estimate
     - Two antenna diodes in each cluster, kept like the other spares. The trial routes
       one net of over 250 um.
     - the trial's antenna and DRC checks (``make eco-trial-dish`` and
       ``make eco-trial-top``; Runs, Trial metal-only change)
   * - L1
     - The Interface specification listed 0x000C among the addresses that answer ERROR,
       where ``REVISION`` now stands, and the plan gave no outcome for a write to the new
       register.
     - low
     - ``REVISION`` returns its value and ignores a write with OKAY, like ``ID``. The
       Interface specification states both, and the benches check the value.
     - the top bench's ``writes`` run, which reads ``REVISION``, writes it and reads it
       again, and fails on release 1.4's RTL; the same run now also checks ERROR at every
       unmapped word below 0x100 and at words of the larger gaps, which the bench had not
       checked before, and ``resets_all`` reads ``REVISION`` after every reset
   * - L2
     - The constant bits of the ``metal_tie`` wrapper never toggle, so toggle coverage
       would count them as missed.
     - low
     - No exclusion is needed. Sign-off's coverage of this design counts lines and
       branches, and ``metal_tie`` has neither, since its one branch is chosen by a
       parameter. An exclusion would match nothing, and sign-off refuses an exclusion
       that matches nothing.
     - sign-off's coverage check of the top on the new RTL, which reports lines and
       branches only
   * - L3
     - A spare flop left off the chains breaks the rule that every flop is on a chain,
       and a spare chained on another clock breaks the rule that a chain stays in one
       clock domain.
     - low
     - Spare flops are stitched into chains of their own clock like any other flop.
     - the scan shift simulation of the routed netlists (``make scan-shift``) and the
       spare check, which finds each spare flop's scan input and Q on a chain

Review of the metal-only change of the timebase
===============================================

Release 1.6 ends the timebase's second at a count of 67,499,999 or more, as a metal-only
change of the top on release 1.5's base layers. One reviewer read the requirements and the
plan, in ordinary operation, at limits and mode changes and against the budgets. The
constant 0x0405F7DF, the compare's logic, the register value 0x00000101 and the 63.6 s of
release 1.5's stall held. The four findings N1 to N4 were each fixed in the plan before
work began. The Specification, section Metal-only change of the timebase, describes the
result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - N1
     - The plan compared digests of the rebuilt DEF and GDS files with those of release
       1.5's run. The GDS writer stamps the time into its headers, so two builds of the
       same geometry differ byte for byte and the change would refuse its base on every
       rebuild. Release 1.5 had also recorded no such reference.
     - high
     - The base is compared by content, the DEF text without comment and stamp lines and
       the GDS shapes layer by layer, against digests taken from a build of release 1.5's
       commit and kept with the run that made them.
     - ``make check-base``, which the change's base copy waits for, and
       ``make check-base-fails``, which must see a moved shape and a changed coordinate
       fail, both in ``make signoff`` (run W8)
   * - N2
     - About 30 gates in six levels cannot both hold. The read-once tree of 31 two-input
       cells puts ``count[0]`` through 12 levels, and a lookahead form of about 7 levels
       takes about 39 cells. Each ``count`` flop also gains a long branch that slows its
       incrementer, and a metal-only change can neither resize nor buffer its way out of
       a miss, so the timing had no basis.
     - medium
     - The compare is built from the nearest clusters, with the serial core nearest the
       loads, and timed first as a trial on the rebuilt base, every path from ``count``
       included. If it misses, the compare moves a cycle earlier into a spare flop on the
       ungated ``clk_dsp``, fed from ``next_count``, with the same register in the patched
       RTL. The direct form missed by 0.794 ns, so the registered form is used.
     - the direct-form trial (``make eco-timing-trial``, run X4) and sign-off's timing of
       the change (run W8)
   * - N3
     - About 30 nets of 100 to 400 um end on minimum gate inputs, against two antenna
       diodes a cluster.
     - low
     - The router's layer jumpers, which are metal only, come first, and the clusters'
       diodes take what remains. No diode was needed, since the jumpers left no
       violation.
     - sign-off's antenna check of the change (run W8)
   * - N4
     - If synthesis has folded the equality into the 64 ``next_seconds`` and
       ``next_count`` cones, a new select needs a gate at each of the 64 flops, against
       about 56 usable cells in four clusters.
     - low
     - The first step finds the single compare or select net by query. If there is none,
       the change is not metal-only within the planned capacity, and the work stops and
       says so with the netlist's evidence. Release 1.5's top has one such net.
     - ``make eco-select-net``, which finds the net and its driver in release 1.5's
       synthesized and routed netlists, and ``make eco-select-net-fails``, which must see
       the search fail on a netlist whose select has lost its driver, both in ``make
       signoff`` (run W8); the change's record names the net (Runs, Metal-only change of
       the timebase)

Review of capture and at-speed timing
=====================================

Release 1.7 times the scan capture cycle and at-speed capture as modes of their own,
``capture`` and ``atspeed``, at both levels and on release 1.6's layouts. One reviewer read
the requirements and the plan, with the constraints, the reset and clock gate RTL, the
sign-off configurations and the integration notes, against ordinary use of the tester
protocol, against mode changes, resets, gates, memories and the partition's views, and
against the budgets. Six findings, D1 to D6, were each fixed in the plan before work began.
The Integration notes, sections Test protocol and Constraints by mode, describe the
result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - With ``test_mode`` = 1 and ``scan_en`` = 0 the raw reset pins reach data pins
       through the bypasses, which the ``reset`` crossing scheme refuses; the functional
       bound from ``clk_pkt`` to ``hclk`` exists only through the AHB slave's synchronizer
       of the packet reset, which ``test_mode`` removes, so a copy of it matches nothing;
       and one capture period in ``atspeed`` would loosen the functional bounds.
     - high
     - The new SDCs take their crossing sections from the ``shift`` SDC, with 40 ns bounds
       in ``capture`` and the functional shorter-of-pair bounds in ``atspeed``. Both top
       configurations list the three reset pins for the new modes under scheme ``other``
       with the protocol as reason, the ``hresetn`` entry naming its ``clk_dsp`` loads, and
       list the packet domain's released reset, whose synchronizers on ``clk_dsp`` the
       capture modes see as in ``func``.
     - sign-off's crossings, sdc and exceptions checks in ``capture`` and ``atspeed`` at
       both levels and for the timebase change (runs Y1 to Y3, W9)
   * - D2
     - The partition's reset ports are registered by the top and stay clocked inputs, whose
       hold check sign-off keeps, so they cannot take the top's bounded form; in
       ``atspeed`` ``test_mode`` makes them recovery and removal checks at every register
       of the partition at the functional budgets, which sign-off had never timed.
     - high
     - The partition keeps both as clocked inputs with hold, 16 ns in ``capture`` and the
       functional budgets in ``atspeed``; the bounded form without hold is the top's
       alone.
     - sign-off's slack of the partition in ``capture`` and ``atspeed``, recovery and
       removal included, and flat timing of the hierarchy in both modes (runs Y1, C5, W9)
   * - D3
     - The protocol waited after ``scan_en`` fell but not after it rose, so a gate whose
       ``SCE`` is still low at the first shift edge after a capture with its enable loaded
       0 would leave its region unshifted; and a report through the partition views sees
       none of the partitions' scan-enable pins.
     - medium
     - One test period of wait after each ``scan_en`` edge; the project's report measures
       both edges flat, partitions included, to every scan-enable pin and every regional
       and bank gate ``SCE`` pin, within 24 ns.
     - ``make check-scan_enable`` and ``make check-scan_enable-fails`` (runs C5, W9)
   * - D4
     - The reset pins were bounded to 40 ns with no tester skew and no wait after a reset
       edge, while ``scan_en`` from the same tester has 24 ns.
     - medium
     - The protocol waits one test period after each reset edge before any pulse, and the
       top's reset pins are bounded to 24 ns in both new modes.
     - sign-off's timing of the top's new modes (runs Y2, W9); the protocol in the
       Integration notes, section Test protocol
   * - D5
     - The plan called the staging-FIFO bank gates' enables scan flops; they are the FIFOs'
       push from the parser's decode.
     - low
     - The enable report covers the six regional gates' registered enables; the bank
       gates' enables are checked by the gate cells' setup and hold arcs in sign-off's
       timing.
     - sign-off's setup and hold in ``capture`` and ``atspeed`` at the partition (runs Y1,
       W9); the enable report in all four modes (runs C5, W9)
   * - D6
     - The partition views are written in the layout flow's session, which leaves the test
       pins free, so they probably merge the arcs of both values, and sign-off takes one
       view per corner for every mode.
     - low
     - The record says which: each view holds setup and hold arcs on ``scan_en``,
       ``test_mode`` and every ``scan_in``, so both values of both pins are merged in it.
       The top's sign-off uses the same views in every mode, and flat timing in every mode
       is the check for paths through a partition's reset and test ports.
     - ``make view-modes`` on the views (run Y1); the project's flat timing in all four
       modes (runs C5, W9)

Review of the square derivative
===============================

Release 2.0 adds a derivative of the block for a square slot of at most 3,100 by 3,100 um,
with release 1.6's function on base layers of its own, beside the released block. One
reviewer read the requirements and the plan with the kit's macro and technology LEF files
and recomputed its figures. The area, the 368 partition pins, the 377 south pins, the
trunk of about 3.05 mm to the hub and the macro sizes held, and the power grid, scan,
resets and the weight-update loop showed no fault. The six findings G1 to G6 were each
fixed in the plan before work began. Two errors of fact were corrected as well. The pilot
stores are 417 um wide, not 703 to 785 um like the other macros, and the longest run of
an input bus is about 3.26 mm (dish 3's byte 0 near the west end), against 3.38 mm in the
released block. The Specification, section Square derivative, describes the result.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - Stacked and flipped macros, a channel between them and the new ``clk_pkt`` root
       need new code, and the plan had the derivative run the released scripts with new
       parameters. A changed default or command order in a shared script would move
       release 1.5's base layers, on which the timebase change stands, and
       ``make check-base`` runs only in the full rebuild, outside CI.
     - high
     - Every file from which the released layouts and their sign-off are made stays as
       in release 1.7, and the Makefile only gains lines. The derivative's scripts are
       new files, which source released scripts unchanged. CI fails on a change to any
       of those files, from a committed list with their checksums.
     - ``make check-released`` and ``make check-released-fails``, both in CI, and both
       as they must in a clean clone (run W10). There the released block gave SIGNOFF
       PASS at both levels and equal base layers. ``make eco-signoff`` first stopped in
       the change's copy of the sources, which holds no ``square/`` that the Makefile
       included, a fault that the guard cannot see. With the derivative's includes read
       only where ``square/`` exists (commit cdb1b19) the change's sign-off passed
       (run W10), and its frozen probe ran again. Release 1.8 lays both blocks out anew
       from one RTL, so the guard left the build and CI then; it runs at commit 9ff3cfa.
   * - G2
     - The channel between the stacked alignment buffers is about 700 um deep and lies
       against the partition's west edge, so it is open only eastward. Metal1 to Metal4
       are blocked over the macros. A cell at (10, 1147) has its nearest grid cluster at
       (100, 900), 337 um away, and the routed spare net runs about 1.5 mm out through the
       mouth and back. The top's beam buffer channel has the same shape.
     - high
     - Clusters inside each macro channel, at least one every 200 um along its depth.
       The spare check measures reach along paths that cross no macro.
     - the spare check on both levels (``make check-spares-sq``, and on the placed
       partition in CI) and its failing case ``make check-spares-behind-macro-fails``,
       which fails as it must (run Z7). The partition passes on Z3. The top fails on Z4
       from its route stage on, with one spare flop on a clock leaf of nine sinks
       (runs Z7 and Z11). Open for closure: every spare flop on a leaf of at most eight.
   * - G3
     - 2 x 1,319 + 37.8 + 417 + 7.56 = 3,100.36 um exceeds the slot. At the plan's lower
       value of 333 um for the strip, the two stacked beam buffers leave 59 um, too little
       for their channel and for the way of the last 75 south pins under them.
     - medium
     - Partition 1,295.04 x 1,319.22 um on the site and row grid, strip of 110 rows
       (415.80 um). The strip holds the buffers' channel, the halos and a gap of 30 um
       under the lower buffer, and the ``m_axis_*`` registers stand west of the buffers.
     - the floorplan check of the placed top, ``make check-top-sq-floorplan``, in CI
       on the top placed on the partition's early views; the routed top at
       3,099.84 x 3,099.60 um (run Z4), with channels of 37.80 um and the partition at
       51.75% in the project's floorplan check, which passes on Z3 and Z4 (run Z7)
   * - G4
     - The stage budgets did not add up to the leaf window. 1.95 + 0.4 + 2.55 = 4.90 ns is
       above 4.85 ns, and 1.6 + 0.3 + 2.2 = 4.10 ns below 4.2 ns.
     - low
     - For the derivative's new trees, trunk 1.8 to 1.95 ns, gate cell 0.3 to 0.4 ns and
       partition tree 2.2 to 2.5 ns, so that the leaves land at 4.3 to 4.85 ns.
     - the flow's trunk and leaf figures on the routed top (run Z4): every leaf at
       4.510 to 4.741 ns, but the partition tree reads 2.396 to 2.510 ns at the slew
       that the dish gate's wire gives. The project's trunk report at the slow corner
       (``make check-trunk_report-sq``, run Z7) passes the gates, insertion and skew,
       but reads the LMS leaves at up to 4.876 ns, 26 ps past the window, at sign-off's
       RC corner. Open for closure: the partition tree 0.03 to 0.05 ns earlier or a
       buffer behind each dish gate, and the LMS leaves back inside 4.85 ns.
   * - G5
     - The plan claimed E1 unchanged, but with a shorter trunk the gates are reached near
       0.9 ns at the fast corner, below the 1.6 ns bound.
     - low
     - The derivative measures the fast-corner arrival, lists it pending with the kit's
       cause that the released block's three attempts showed, and claims E1 at the slow
       corner only.
     - the fast-corner gate arrival of the routed top, 0.789 to 0.830 ns (run Z4),
       and the project's trunk report at the fast corner, which fails on it alone at
       0.805 to 0.861 ns (run Z7). The figure stands in the derivative's pending list
       with the kit's cause, and is not planned to close.
   * - G6
     - ``dbf_dish`` would exist at 1,956.96 x 873.18 um and at 1,295.04 x 1,319.22 um,
       and ``lychee_dbf`` at both outlines, both handed off from one repository. A library
       or GDS merge that reads both keeps one of each.
     - low
     - The derivative's views carry the cell names ``dbf_dish_sq`` and
       ``lychee_dbf_sq``. The RTL modules keep their names, and the rename is made in the
       derivative's copy of the sources.
     - the cell names in the partition's netlist, LEF, Liberty and GDS (run Z3) and in
       the top's GDS, which holds ``dbf_dish_sq`` under ``lychee_dbf_sq`` (runs Z4 and
       Z9); sign-off's equivalence, LVS, macros and levels checks, which pass at both
       levels (runs Z8 and Z10); the hand-off's own check that every LEF, Liberty, SPEF
       and GDS carries its level's cell name and none of the released block's (run H9).

Faults found after release
==========================

A fault that a test found in a released layout, with the failing case and the change
that mends it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - After a time load that moves T, and so s, by exactly two, release 1.1's
       partition gave one sample time the FIR history {x(s), x(s - 2)}, where the
       Specification (section FIR) gives {x(s), x(s - 1)}. The idle read was decided and
       addressed in the cycle before the time bus brings the new T, from the time
       register, which still held the previous T, so it fetched s - 1 only when T stepped
       by one. That sample time's ``tap_data`` and sums were wrong in all four dishes.
       Found by the partition's bench (``+test=time_step``) after both layouts were
       signed off.
     - medium
     - The idle read of each polarization now always fetches the sample after the last
       main read, s' + 1, and the next main read takes it into the history when s has
       advanced by two, whatever moved T or the delay. Only an idle read that the
       history takes counts as an underrun, as before. The change stays inside the
       partition's read ports: ports, pipeline offsets and the time bus are unchanged,
       and the time inputs still go straight into registers. Release 1.2 carries it into
       release 1.1's routed partition as a functional ECO.
     - ``+test=time_step`` of the partition's bench, time loads and delay commits of
       every step in its other runs and in the top-level bench, and the model's
       hand-worked case

Review of the fault mends (release 1.8)
=======================================

Release 1.8 mends eight faults that legal inputs showed in the LMS engine, the pilot
schedule, the delay of an absent dish, two reset crossings and the release of ``hresetn``
(Interface specification and Specification, in the sections each names). The mends change
the plan in two places: an absent dish brings its delay forward when its clock restarts,
and ``hresetn`` must be released synchronously to ``hclk`` and is timed at the AHB slave in
every mode. One reviewer read the requirements, the plan and the eight chosen behaviours
with the faults they answer, and worked cases through them, partly in a simulation of the
partition's reader alone. The pilot reads, the round decision, mu, the window schedule and
the skipped round start held in every case worked, and so did the AHB request's payload
across ``hresetn`` and the four-state reset check. The packer's, egress's, write engine's
and counter snapshot's crossings and scan were not worked.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - N1
     - An absent dish is brought up and T is loaded while its first catch-up runs, so the
       jump is held behind it. ``ctl_present`` rises before the held span is brought
       forward, and a present dish starts no catch-up, so the span is lost: D stays 1 to 9
       rates behind for good. The same happens with a second load after ``ctl_present``
       rises, which held the per-sample-time updates of a present dish.
     - serious
     - A held jump stays owed when ``ctl_present`` rises and is brought forward by the
       next catch-up; a jump that comes while present starts no hold. A time load in the
       bring-up's 48 open cycles starts them again.
     - the partition bench's ``+test=presence``, with both cases (Runs, Release 1.8)
   * - N2
     - The catch-up was stated to end 35 or 36 cycles after the clock restarts, but a jump
       during a catch-up chains a second one (69 cycles), and a gate closed in the middle
       of one, by a packet reset while the dish is absent, continues it later.
     - lesser
     - The Specification, section Delay, gives 35 cycles more for each jump in a chain.
     - the section's text; D was right in every such case worked
   * - N3
     - A commit answered in the sample time before a time load takes effect sets D at the
       loaded T' to the committed value with no catch-up, which "replaces D at the next
       sample time boundary" does not decide for an absent dish.
     - lesser
     - The committed value is D of the next sample time, whatever T a load gives it.
     - the Specification, section Delay
   * - N4
     - A load while the dish is absent but its clock runs (shut-down, bring-up, an access)
       is caught up too, and one that arrives in the cycle in which ``ctl_present`` rises
       may go either way; the text spoke only of a stopped clock.
     - lesser
     - The Specification, section Delay, says D follows T while ``ctl_present`` is 0 and
       that a load in the cycle of the rise is followed or not. Software should not load T
       while a dish comes up.
     - the section's text
   * - N5
     - The plan's test-mode text gives the reset pins no input delay and no hold check in
       ``capture`` and ``atspeed``; ``hresetn`` now has an input delay and removal checked
       in every mode.
     - lesser
     - The Integration notes, section Resets, give ``hresetn``'s budget in each mode (5.0 ns
       in ``func`` and ``atspeed``, the tester's 16 ns in ``shift`` and ``capture``), and
       this review records the change of plan.
     - sign-off's timing in four modes (Runs, Release 1.8)

Review of release 1.9's mends
=============================

Release 1.9 gives each partition a time bus register of its own in the top, which a time
load does not move while the dish is absent, and keeps the packer's cleared flag and
descriptor toggle three ``clk_dsp`` cycles apart (Runs, Release 1.9). The outcome of
finding N4 is replaced: an absent dish's delay no longer follows T, and software may load
T at any time (Specification, section Delay). One review read both mends and worked them
in a harness of the top's control joined to the partition's reader through a clock gate,
60 seeds of 40 rounds of shut-downs, absences with loads, packet-side resets, accesses and
bring-ups with loads across them, each round checking that D moved by the rate once per
sample time. The orderings of the packer and the egress were reasoned from the RTL and the
crossing bounds, not simulated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - A partition's ``time_sample`` carries the count, not T, in the sample time in
       which ``ctl_present`` rises and from the sample time of a ``CTRL`` write that
       clears the dish, up to two cycles before ``ctl_present`` falls. The Specification
       said the bus equals T at every present partition and counts from the fall.
     - lesser
     - The hub masks those sample times; the Specification, section Pipeline offsets,
       now names both.
     - the section's text; the harness's checks of D
   * - P2
     - The tolerance was stated as measured "at every phase of the period", while the
       probe moves the burst by 5 to 13 cycles with 12 seeds, and the Interface
       specification cited a section that held no tolerance figure.
     - lesser
     - The documents say "at phases spread over the whole period with 12 seeds", and the
       Integration notes, section Figures, hold both tolerance figures.
     - the probe's table (Runs, Release 1.9)
   * - P3
     - An ``rst_dsp_n`` shorter than about 45 ns could let the packer resume on the
       egress's stale ready.
     - lesser
     - Below the 320 ns minimum (Specification, section Minimum reset length), so not a
       legal input; release 1.8 has it too.
     - none
