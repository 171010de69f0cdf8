=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, and who worked concrete cases through it. Every finding of that first review changed
the plan. A second review of the corrected plan worked six more cases on resets, the read
window and the beam map, and a third review checked the change of the filter length and of
the floorplan sizes that followed the first synthesis. Each table gives the failing case,
its severity, the fix or the reason for none, and what covers it. Testbench runs are named
by their ``+test=`` argument.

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
