=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the
plan, and who worked concrete cases through it. A second review of the corrected plan
added six cases on resets, the read window and the beam map. Every finding changed the
plan. The table gives each failing case, its severity, the fix and what covers it.
Testbench runs are named by their ``+test=`` argument.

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
     - Validity per sample. The write index crosses Gray-coded with a descriptor on a
       break, and sample i lives at address i mod 256. Both polarizations are now readable
       together for about 1.9 us.
     - ``+test=delay_ramp``, with polarization 1 trailing by the bus time, both packet
       orders and the delay swept over the usable range, zero underruns in range
   * - R2
     - The sample count of a DIFI timestamp wraps at 67,500,000 = 527,343 x 128 + 96, so
       after the first second no packet met the rule that indices are multiples of 128,
       and both beams went to zero.
     - high
     - Accept packet class 0x0002 with TSF = 1, form the continuous index
       (seconds x 67,500,000 + count) mod 2^32, and keep seconds and count in the
       timebase for the output headers.
     - ``+test=timestamps``, a stream across two second boundaries with the output
       timestamps checked
   * - R3
     - One read per polarization per sample time skipped a sample when the integer delay
       stepped down and repeated one when it stepped up, so the FIR saw non-consecutive
       samples for ``TAPS`` - 1 sample times per step.
     - high
     - The rate stays below one sample per sample time, the idle read cycle reads the
       skipped sample, and the history holds when s repeats.
     - ``+test=delay_ramp``, ramps of both signs across integer steps against the model
   * - R4
     - Weights written while every dish was absent went to stopped partitions and were
       never reloaded. In pilot windows an absent dish's frozen taps moved its master
       weights.
     - high
     - Bring-up loads the dish's four weights from the master copies, the LMS engine
       skips absent dishes, and a write to an absent dish updates only the master.
     - ``+test=bringup`` (weights written with all dishes absent, then bring-up) and
       ``+test=window`` (a pilot window with one dish absent)
   * - R5
     - With ``rst_dsp_n`` alone a write engine waited forever for an acknowledge that the
       reset had cleared. With ``rst_pkt_n`` alone the packer went on writing a half packet
       after its pointers were cleared, and every later packet was 78 samples off.
     - high
     - The framing next to each crossing restarts with it. Write engines drop the packet
       in progress and resynchronize with a descriptor, and the packer drops a partial
       packet. A packet already on ``m_axis`` is finished when only ``rst_dsp_n`` is
       asserted.
     - ``+test=resets``, each reset alone in mid-traffic and in each cycle of each
       handshake, outputs matching the model from the next packet on
   * - R6
     - A round's updates land up to about 17 cycles after its window ends. A deferred swap
       at the window end applied beam 0's steps to the handover set, and a weight write
       just after windows were disabled was overwritten by the running round.
     - medium to high
     - Each round latches the beam-to-set map and addresses weights by set. Swaps,
       weight writes and pilot writes wait until the engine is idle.
     - ``+test=swap`` (a swap due inside a window) and ``+test=config_traffic`` (a weight
       write right after windows are disabled)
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
       corners, the slow trunk is aimed at the top of its window, and the fast arrival
       stands as an open item with its measured figure and this cause.
     - the trunk report at both corners, and a pending entry while it misses
   * - R10
     - Two packets of one polarization in a row share one write port, so the order
       0, 0, 1, 1 averaged about 123 cycles per packet, 130 Msps against 135.
     - medium
     - The interface requires alternating polarizations, the parser counts violations,
       and without alternation the staging back-pressures with no loss.
     - ``+test=packets`` (both orders, ``COUNT_ORDER``) and ``+test=dish_rate`` (the dish
       throughput figure with alternation)
   * - R11
     - A 256x32 pilot store is 416.64 um wide, wider than a 0.4 mm spine. In the strip
       under the spine it blocked Metal1 to Metal4 where 300 input signals climb.
     - medium
     - The spine is 0.5 mm wide and the stores stand unrotated in its north half, above
       the hub.
     - the floorplan check and the first global route's congestion map
   * - lesser
     - A 64-bit table row or the 40-bit delay, written as 32-bit words, could be read
       half old and half new.
     - medium
     - Holding registers, committed whole.
     - ``+test=config_traffic``, table and delay writes during traffic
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
     - ``+test=resets``, reset release with all dishes absent
   * - lesser
     - SRAM clock-to-output is 5.15 to 5.40 ns at the slow corner, which leaves no room
       for logic behind a macro output in a 7.407 ns cycle.
     - medium
     - Every macro output goes straight into a register.
     - slow-corner timing of the placed design
   * - lesser
     - The packet-side counters had no crossing to the configuration path, so reads could
       catch a counter mid-change.
     - medium
     - Snapshot by toggle request and acknowledge.
     - ``+test=config_traffic``, counter readback
   * - lesser
     - A beam packet could start before it was complete and run dry on the bus, and the
       tolerated ``m_axis_tready`` low time was not stated.
     - medium
     - A packet leaves only when complete, and the tolerance is stated (16 cycles in any
       237).
     - ``+test=backpressure``, which also drives past the limit and expects whole packets
       dropped with the packet count advancing
   * - lesser
     - A loop figure read at the outputs misses the fixed offset from the buffer read to
       the weighting.
     - low
     - The figure adds that fixed offset.
     - ``+test=window``, which prints the loop figure
   * - lesser
     - Staging and receive FIFOs took about 38% of the partition's cell area.
     - medium
     - Staging cut from 32 to 24 samples (148 Msps), receive FIFO sized to the beats in
       flight (8).
     - the first synthesis cell count
   * - case 1
     - The run-start test compared the distance from the run start for ever, so after
       about 32 s of unbroken stream (2^31 samples at 67.5 Msps) the comparison wrapped
       and every read turned invalid.
     - high
     - The run-start test applies only until 256 samples have been written since the
       descriptor, through a sticky mature flag.
     - ``+test=review_cases`` (mature set after 256 samples and cleared by a descriptor),
       and a formal check of the validity rule for distances beyond 2^31, which no
       simulation reaches
   * - case 2
     - An AHB access in flight when ``clk_dsp`` was reset could hang the fabric, or end
       with OKAY when nothing had been done.
     - high
     - Such an access ends with ERROR. The acknowledge path is one stage longer than the
       reset synchronizer, so the reset is seen first.
     - ``+test=review_cases``, ``rst_dsp_n`` asserted in each cycle of an access
   * - case 3
     - After a ``clk_dsp`` reset alone, the packer could write the beam buffer while the
       packet side was still sending the old packet from unreset pointers.
     - high
     - The packer stays cleared until the packet side has finished the packet on
       ``m_axis``, cleared its pointers and acknowledged.
     - ``+test=resets``, ``rst_dsp_n`` alone while a packet is on ``m_axis`` under
       back-pressure
   * - case 4
     - A partner reset reached a gated side whose gate was closed, so its half of the
       crossing was never cleared and the dish stayed dead after bring-up.
     - high
     - Partner resets are detected on the ungated clock, and the dish and packer gates
       open until the gated sides are clocked and cleared.
     - ``+test=resets``, ``rst_pkt_n`` alone with dishes absent and the output disabled,
       then bring-up
   * - case 5
     - With ``ahb_hreadyout`` behind the synchronized reset, a transfer in the first
       cycles after ``hresetn`` was lost or answered before the slave was ready.
     - medium
     - Address capture and ``ahb_hreadyout`` are reset directly by ``hresetn``, and a
       transfer taken while the internal reset releases is held and then carried out.
     - ``+test=resets``, a transfer in the first cycle after ``hresetn``
   * - case 6
     - Partitions keeping their own copy of the beam map could disagree with the top
       after a partition was reset or brought up across a swap, putting one dish on the
       wrong weight set.
     - medium
     - ``time_swap`` carries the level m(T) with ``time_sample``, and partitions keep no
       map state.
     - ``+test=swap``, a dish brought up after a swap
