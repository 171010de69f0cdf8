=========================
LYCHEE-DBF specification
=========================

LYCHEE-DBF combines four dishes of a satellite gateway into two beams. Each dish sends
two polarizations as DIFI signal-data packets on its own 64-bit AXI4-Stream. The block
aligns the streams in time, applies a fractional delay and two complex weights per
polarization, adds the four dishes per beam and sends each beam out as DIFI packets on one
64-bit AXI4-Stream. During pilot windows a serial LMS engine adapts the sixteen weights
against a stored pilot waveform. The chip carries one such block, built in IHP SG13G2 with
16 SRAM macros. The requirements estimated it at about 93,500 placed instances, and the
design as built has about 220,000 (section Levels and clocks).

What is seen at the ports and registers, and what happens when two requests meet, is
specified in the Interface specification. This document explains how the design works
and where its sizes and margins come from.

Normal operation
================

In steady state all four dishes are present, the neighbor sends each dish's two
polarizations in alternating packets, and every dish has its delay, delay-phase table and
weights loaded. The top's timebase counts sample times. A sample time lasts two cycles of
``clk_dsp``, and the two polarizations of a dish share the datapath, polarization 0 in the
even cycle and polarization 1 in the odd one.

In every sample time each partition reads both polarizations of the sample that its delay
selects from its alignment buffers, filters them with the fractional-delay FIR, weights
them for both beams and adds the pair. The top adds the four partial sums per beam, and
the packer writes the two beam samples into the beam buffers. Every 128 sample times each
beam buffer holds a complete packet, which the egress sends on ``m_axis``, beam 0 first.

Inside a pilot window the top also subtracts the stored pilot from each beam and forms the
error. Every 16 sample times the LMS engine takes one snapshot of the error and the taps
and updates the sixteen weights in turn, one per cycle, sending each new value to its
partition. A handover exchanges the two weight sets (and their pilots) between the beams at
a programmed sample time.

Software sets everything up over AHB-Lite. A typical start loads the delay-phase tables and
delays, writes the master weights, loads the time, enables the dishes, enables the output
and finally enables the pilot windows.

Levels and clocks
=================

=========  ==============  ==========================  ============  ===================  ======
Level      Module          Instances                   Planned size  Size as built        Macros
=========  ==============  ==========================  ============  ===================  ======
top        ``lychee_dbf``  1                           13,500 own    35,700 own cells     4
                                                       instances     synthesized, about
                                                                     43,000 placed
partition  ``dbf_dish``    ``u_dish0`` to ``u_dish3``  20,000 each   38,000 cells         3 each
                                                                     synthesized, about
                                                                     45,000 routed
=========  ==============  ==========================  ============  ===================  ======

The partition is hardened once and placed four times. Both levels came out at about twice
their planned size. The storage that the architecture fixes (receive and staging FIFOs,
32-bit write-index views, counters and the pipeline registers of the multipliers) does not
shrink, and flip-flops alone take about half of the partition's cell area.

The partition's filter length ``TAPS`` is the sizing parameter. The requirements accept 2
to 4 after trial synthesis, and the sizing rule takes the value whose partition lies
nearest the planned size. The first synthesis gave 38,010 cells at ``TAPS`` = 2, 41,471 at
3 and 44,790 at 4, so ``TAPS`` is 2. It changes the number of multipliers and never the
throughput. The cost is in the filter response. At a half-sample fractional delay and 0.4
of the sample rate a two-tap interpolator has a gain of 0.31, against 0.62 for three taps,
so the band edge of a 54 MHz transponder is attenuated more at delays between samples. No
filter response is specified, and the delay-phase table still holds four taps per row, of
which only taps 0 and 1 are used.

===========  ===========================  ========  ===============  =============================
Clock        Source                       Period    Uncertainty      Reaches
                                                    (setup / hold)
===========  ===========================  ========  ===============  =============================
``clk_dsp``  chip PLL, west edge          7.407 ns  0.223 / 0.05 ns  datapath, through six gates
``clk_pkt``  packet neighbor, south edge  8.0 ns    0.24 / 0.05 ns   ingress, egress, buffer ports
``hclk``     fabric, west edge            10.0 ns   0.30 / 0.05 ns   AHB-Lite slave
===========  ===========================  ========  ===============  =============================

The three clocks are mutually asynchronous. ``clk_dsp`` at 135 MHz is twice the
67.5 Msps rate of a 54 MHz transponder. There are four timing modes. In ``func`` the clocks
run as above and ``test_mode`` is 0. In ``shift`` every clock runs at 25 MHz (40 ns),
``scan_en`` is 1 and the six regional gates are forced on. From release 1.7 the two
capture cycles have modes of their own, with ``test_mode`` 1 and ``scan_en`` 0, so that the
gates follow their enables and the flops take their data: ``capture``, one pulse at 40 ns,
and ``atspeed``, a launch and a capture pulse at the functional period of one domain. The
tester pulses one domain at a time; the Integration notes, section Test protocol, give the
order of the pins.

Rates and the rate converters
=============================

A dish needs two polarizations of 67.5 Msps, or 135 Msps in total. Its 64-bit bus carries
two 32-bit samples per beat at 125 MHz, which is 250 Msps, so the bus itself is not the
limit. The limit is the alignment buffer, whose write port takes one 32-bit word per
``clk_pkt`` cycle.

A packet is 68 beats. The seven header words and the first sample fill beats 0 to 3, and
beats 4 to 67 carry the other 127 samples. If each packet were written to its buffer
before the next one was accepted, a packet would take 128 write cycles plus about 4 header
cycles in which nothing is written, and the dish would reach

  125 MHz x 128 / 132 = 121 Msps,

short of the 135 Msps needed. Each polarization therefore has a 24-sample staging FIFO in
front of its write engine. The bus delivers two samples per beat and the engine writes one
per cycle, so the staging FIFO fills while the packet arrives. Once it holds 24 samples the
rest of the packet arrives at the write rate, and the bus is free again when only 24
samples are left to write. A packet then holds the bus for

  4 + 128 - 24 = 108 cycles,

and the next packet, of the other polarization, goes to the other write engine at once.
This sustains

  125 MHz x 128 / 108 = 148 Msps

per dish against the 135 Msps needed. A packet of each polarization is due every 128
sample times, which is 256 core cycles or 1.896 us, or 237.0 ``clk_pkt`` cycles. Two
packets take 216 of them, which leaves 21 cycles (9%) for gaps on the input bus. The
testbench's ``dish_rate`` run offers packets back to back and measures 0.935 core cycles
per sample, which is 144 Msps or about 111 ``clk_pkt`` cycles per packet, against a
limit of 1.0.

The figure holds while the neighbor alternates polarizations packet by packet. Two packets
of one polarization share one write port. The second one waits for the first to drain
from the staging FIFO, an order of 0, 0, 1, 1 costs about 123 cycles per packet (130 Msps),
and the staging back-pressures the bus without losing data.

The egress has the mirror problem. A beam packet leaves at two samples per beat from a
buffer read at one word per cycle. Each beam has a 24-sample prefetch FIFO behind its
buffer's read port. For beam 0 to leave at this rate, the prefetch reads the first
samples of a packet as soon as they are written, before the packet is complete. The
packet itself is not started on ``m_axis`` until all 128 samples are in the buffer. After
the prefetch is spent, near beat 30, a packet continues at the read rate of one beat every
two cycles. A beam packet holds the bus for 109 cycles, the 4 + 128 - 24 = 108 of the
input side plus the read latency in front of its last beat. A read is issued in the cycle
in which a beat frees room in the prefetch FIFO.

The beam buffer holds two packets per beam. Packet n + 2 of a beam is written only if
packet n has been read out of the buffer by the time its first sample arrives. That is 129
sample times, or 239 ``clk_pkt`` cycles, after packet n is complete. In that time the
egress sends packet n of beam 0 and then of beam 1, which takes

  2 x 109 = 218 cycles.

Of the 21 cycles left, the handover of the complete packet into ``clk_pkt`` (two
synchronizer stages) and the return of the read pointer to ``clk_dsp`` take about 3. The
other 18 are the time in each 237-cycle packet period for which the neighbor may hold
``m_axis_tready`` low, and the tolerance probe measured 18 cycles in one burst per period
at phases spread over the whole period with 12 seeds (Runs, Release 1.9). The Interface specification, section
Beam output bus, promises 16 cycles, which leaves 2 cycles of margin.

Read window
-----------

A buffer keeps the last 256 samples of its polarization. A read is good while the sample
is at most 248 behind the write index as seen in ``clk_dsp``, and the 8 samples of guard
cover the writes made while the index crosses. For a steady stream, let L be the number of
sample times from the nominal time of a packet's first sample to the arrival of its first
beat. Polarization 1 of the same samples arrives 108 ``clk_pkt`` cycles (0.864 us, 58
sample times) later, and its first sample is written and seen in ``clk_dsp`` about 63
sample times after the packet start. The first samples of polarization 0 expire when
sample 120 of its next packet is written, about 193 sample times after the start. Every
read of both polarizations is therefore good for an integer delay from about L + 63 to
L + 193 sample times, a common window of about 1.9 us. Testbench sweeps keep 4 sample
times away from either end.

Data flow
=========

Partition data flow
-------------------

1. Ingress (``clk_pkt``). An 8-beat receive FIFO takes the qualified beats from the top's
   ingress stage. Its registered ready is 1 while at least 4 entries are free, which covers
   the three beats that can still arrive after it falls (the partition's ready register,
   the top's ready register and the top's input register).
2. Parser. It checks type, class, size and timestamp form, forms the sample index of
   every payload word, drops and counts bad packets and hands the samples of each packet
   to its polarization's staging FIFO and write engine. Polarization is bit 0 of the
   stream ID. A header fault (beats 0 to 3) drops the packet before any sample moves. A
   framing fault found later (``tlast`` early or missing on beat 67, or another
   ``tkeep``) also drops the packet as bad, but some of its samples have already gone on,
   so the parser puts an abort mark behind them in the staging FIFO.
3. Alignment buffers. One two-port 256x32 macro per polarization, written on ``clk_pkt``
   and read on ``clk_dsp``. Sample i is stored at address i mod 256.
4. Write index. Each write engine keeps W, the index of the next sample it will write.
   Ordinary writes step W by one. What crosses to ``clk_dsp`` is not W but an 8-bit
   count of buffer writes (mod 256), Gray-coded and stepped on the edge that writes the
   macro. When a packet does not continue W (the first packet, or one after a loss), the
   engine sends the new W as a descriptor with a toggle request and waits for the
   acknowledge before its first write. The request goes out two cycles after the last
   write, so the count has settled when the descriptor lands. The read side rebuilds W
   from the last descriptor plus the writes counted since, and keeps the run start R, the
   W of the last descriptor. The count moves by at most two between ``clk_dsp`` cycles,
   and a larger step clears the read side's view until the next descriptor. When an abort
   mark reaches the head of the staging FIFO, the engine sends its current W again as a
   descriptor. That ends the run, so from then on no sample of the partial packet is read.
   A next packet that continues W sends no descriptor, because the abort's descriptor has
   already started its run, and any other packet starts a new run with a descriptor of its
   own. The engine holds one packet start at a time, and a packet's header waits while the
   engine still holds the start of the packet before, which can back-pressure the bus
   briefly after packets cut short behind their header. A fault found on the last beat is
   known only about 100 cycles after the first samples were written, and
   reads close behind the writes (polarization 1 in the lower part of the read window)
   may have used some of them by then. The outputs that read such a packet are therefore
   not specified.
5. Read (``clk_dsp``). The dish reads sample s = T - Dint, where Dint is the integer
   part of its delay. The validity rule is in the Interface specification, section Read
   validity. A read outside the window gives zero and counts as an underrun.
6. Delay tracking. The delay D has 16 integer and 24 fractional bits. A signed rate below
   one sample per sample time is added every sample time, so s advances by 0, 1 or 2.
   When it advances by two, the idle read cycle of that polarization reads the skipped
   sample. When it stays, the FIR history holds.
7. Fractional-delay FIR. The delay-phase table holds 256 rows of four 16-bit taps, of
   which ``TAPS`` are used. The row is selected by the top 8 fractional bits of D and read
   once per sample time in the even cycle. The odd cycle is left to configuration
   accesses. Real taps times complex samples need 2 x ``TAPS`` multipliers.
8. Weighting. Two complex weights per polarization (one per set) and eight real
   multipliers form both beams. The polarization pair is summed per beam and leaves on
   the ``sum_`` port as 24-bit I and Q. The FIR output leaves on the ``tap_`` port for the
   LMS engine.

Top data flow
-------------

1. Ingress stage (``clk_pkt``). Input registers beside the striped pins, a registered
   ``tready`` per bus and the qualified beats (``tvalid`` and ``tready``) carried to the
   partitions.
2. Timebase and control (``clk_dsp``, ungated). Sample time T, phase, seconds and count,
   the beam-to-set map, the pilot-window schedule, dish bring-up and shut-down, and the six
   registered gate enables.
3. Hub (``clk_dsp``). Registers the eight complex partial sums, masks absent dishes, adds
   four per beam, subtracts the pilot in pilot windows and forms the error.
4. Pilot stores. One single-port 256x32 macro per weight set, read at address T mod 256.
5. LMS engine. One complex multiply-accumulate updates the sixteen master weights in turn
   and sends each new value to its partition on the weight bus.
6. Packer and egress. One two-port 256x32 beam buffer per beam, written on ``clk_dsp`` and
   read on ``clk_pkt`` through the prefetch FIFO, and the DIFI framing on ``m_axis``.
7. AHB-Lite slave (``hclk``) and configuration bridge. One access at a time crosses into
   ``clk_dsp`` by toggle request and acknowledge.

Number formats and arithmetic
=============================

The reference model and the RTL agree bit for bit on the following.

* A sample is 16-bit two's complement I and Q packed as {I[15:0], Q[15:0]}, I in bits 31
  to 16. Full scale 1.0 is 2^15 (Q1.15).
* rnd(v, n) = (v + 2^(n-1)) >> n with an arithmetic shift, rounding half up.
  sat16(v) clamps to [-32768, 32767].
* Table row r holds tap k (k = 0 to 3) in bits 16k + 15 to 16k, signed Q1.15. Only taps 0
  to ``TAPS`` - 1 are used.
* Weights are complex Q1.15 {I, Q}. Each dish d has w[c][d][p] for set c and
  polarization p.
* The beam-to-set map m(T) is 0 or 1. Output beam b uses set c = b XOR m(T), for the
  weights and for the pilot.

FIR
---

For dish d, polarization p and sample time T, separately for I and Q:

* s = T - Dint(T) (32-bit modular) and phase = Dfrac(T)[23:16].
* Each polarization keeps a history h[0..3] of read values (zero for an invalid read).
  With s' the s of the previous sample time and delta = (s - s') mod 2^32:

  - delta = 0: h is unchanged,
  - delta = 1: h becomes {x(s), h[0], h[1], h[2]},
  - delta = 2: h becomes {x(s), x(s - 1), h[0], h[1]},
  - any other delta (only after a delay commit or a time load):
    h becomes {x(s), h[0], h[1], h[2]}.

* acc = sum over k < ``TAPS`` of tap[phase][k] x h[k], and f_p(T) = sat16(rnd(acc, 15)).

In normal tracking the history is x(s), x(s - 1), ... x(s - ``TAPS`` + 1). After a jump
it holds older samples for ``TAPS`` - 1 sample times, and the model does the same. Reset
clears the history, and the first sample time after reset counts as delta = 1.

Weighting and hub
-----------------

For dish d and beam b with set c = b XOR m(T):

* prod_p = f_p(T) x w[c][d][p] in full precision, re = fi wi - fq wq and
  im = fi wq + fq wi (33 bits each).
* P(d, b, T) = rnd(prod_0 + prod_1, 10), re and im separately. The result fits 24 bits
  and never saturates, because the magnitude of prod_0 + prod_1 is at most 2^32.
* S(b, T) = sum of P(d, b, T) over the unmasked dishes (26 bits).
* y(b, T) = sat16(rnd(S(b, T), 5)) is the beam output sample.

Error and LMS
-------------

Inside pilot windows the error is e(b, T) = pilot_c(T) - y(b, T) (17 bits per component)
with c = b XOR m(T) and pilot_c(T) the entry T mod 256 of pilot store c. Outside windows
the pilot is zero.

A round starts at every sample time T0 with T0 mod 16 = 0 inside a window, except that a
round start fewer than 16 sample times after the last one, which only a time load can
bring, is skipped. The control logic does not mark it, so no round runs there, and neither
a waiting swap nor ``STATUS`` sees one. The running round finishes with its own map, mu,
taps and errors. A round latches m(T0), ``CTRL.mu`` as it stands in a(T0), and the eight
taps f_p(T0), and updates the sixteen master weights in slot order k = 8c + 2d + p. For
each dish whose ``ctl_present`` is 1 in cycle a(T0) + 7, when the round takes the taps:

* e = e(b, T0) with b = c XOR m(T0),
* x = f_p(T0) of dish d,
* g = e x conj(x), gre = ere xre + eim xim and gim = eim xre - ere xim (34 bits),
* w_new = sat16(w + rnd(g, 15 + mu)) for each component, mu from 0 to 15.

The slot of an absent dish keeps its place in the order but changes nothing and sends
nothing.

Delay
-----

D is a 40-bit unsigned 16.24 value. Each sample time D(T + 1) = D(T) + rate, a 40-bit
two's complement add, with the rate a signed 25-bit value in units of 2^-24 samples per
sample time and a magnitude below 2^24. A committed delay replaces D at the next sample
time boundary (see Pipeline offsets).

The rule also holds while a dish is absent and its clock is stopped, and across a time
load. While a dish is absent, its partition's time bus carries a count of sample times that
a time load does not move (section Pipeline offsets). While ``ctl_present`` is 0, the
partition compares that count with the count of D's last update at every edge of its
clock. When it has moved by other than one step, because the clock has restarted, the
partition multiplies the rate by the change, taken as a signed 32-bit count, and adds the
product in place of that sample time's update, so D has moved by the rate once for every
sample time that passed. This catch-up ends 35 or 36 cycles after the clock restarts, and
the partition answers no configuration access before then. A restart that comes during a
catch-up is brought forward by a second catch-up after it, also when ``ctl_present`` rises
in between, so a chain of restarts takes 35 cycles more for each. With a rate of 0 there is
nothing to catch up. A present dish, whose clock never stops, adds the rate once per sample
time, also across a time load. A delay commit takes effect when its access is answered,
and the committed value is D of the next sample time, whatever T a load gives it, so a
``DELAY_INT`` write that arrives during a catch-up replaces the caught-up value.

Pipeline offsets
================

The time bus (``time_sample``, ``time_phase``, ``time_swap``) is driven from registers in
the top. ``time_phase`` and ``time_swap`` are equal at all four partitions in every cycle,
and so is ``time_sample`` at every partition whose dish is present, except in the sample
time in which ``ctl_present`` rises and in that of a ``CTRL`` write that clears the dish,
which the hub masks. Each partition has a ``time_sample`` register of its own. From the
sample time of a ``CTRL`` write that clears the dish, up to two cycles before its
``ctl_present`` falls, it counts on from the last T, by one every sample time, and a time
load does not move it. At the first sample time after ``ctl_present`` rises it returns to
T, and the partition takes that change as one update (section Delay). The register follows
T only while ``CTRL`` keeps the dish enabled in that cycle and the next, so every value of
T, a load's included, reaches the partition while its ``ctl_present`` is 1. Let a(T) be the cycle in which
``time_sample`` = T and ``time_phase`` = 0 at the partition ports of a present dish. All offsets below are
exact, because the hub and the LMS engine count on them.

======================  =========  =============================================
Cycle (polarization 0)  Level      Step
======================  =========  =============================================
end of a                partition  time inputs registered
a + 1                   partition  s, buffer address and validity
end of a + 1            partition  buffer read (the macro takes the address)
end of a + 2            partition  read data register
end of a + 3, a + 4     partition  FIR multiply
end of a + 5            partition  tap sum
end of a + 6            partition  rounding, f_0(T) registered
a + 7                   partition  f_0(T) on ``tap_`` (f_1(T) in a + 8)
end of a + 7, a + 8     partition  weight multiply
end of a + 9            partition  complex add (polarization 1 one cycle later)
end of a + 11           partition  pair sum
end of a + 12           partition  24-bit rounding
a + 13                  partition  P(d, b, T) on ``sum_``
end of a + 13           top        hub input register
end of a + 14, a + 15   top        adder tree, y(b, T) visible in a + 16
end of a + 16           top        error register, visible in a + 17
end of a + 17, a + 18   top        e x conj(x) for slot 0
end of a + 19           top        scale and accumulate, master weight of slot 0
end of a + 20           top        weight bus register
a + 21 + k              top        slot k on ``wt_``
end of a + 21 + k       partition  slot k in the partition's weight register
======================  =========  =============================================

Polarization 1 runs one cycle behind polarization 0 up to the pair sum. The port rules
that follow from the table are:

* ``tap_valid`` = 1 with ``tap_pol`` = p and ``tap_data`` = f_p(T) in cycle a(T) + 7 + p.
* ``sum_valid`` = 1 with P(d, 0, T) and P(d, 1, T) in cycle a(T) + 13.
* A weight presented with ``wt_valid`` = 1 in cycle w is used for polarization p of
  sample time T exactly when w <= a(T) + 6 + p, because it is registered at the end of
  cycle w and the weight multiply of (T, p) starts in cycle a(T) + 7 + p.
* A delay commit whose ``cfg_ack`` falls in either cycle of sample time T at the
  partition sets D(T + 1) to the written value. D(T) is unchanged, and both polarizations
  of every sample time use one D.

Weight-update loop
==================

The loop runs from the read of a sample in the alignment buffer to the last updated weight
of its round standing in the partition's weight register. The requirements allow 38 core
cycles and the loop cannot be pipelined deeper. Every macro output goes straight into a
register, because the SRAM clock-to-output time is 5.15 to 5.40 ns at the slow corner.

=============================================================  =========  ======
Step                                                           Level      Cycles
=============================================================  =========  ======
buffer read, read data register                                partition  1
FIR multiply (2), tap sum (1), rounding (1)                    partition  4
weight multiply (2), complex add (1)                           partition  3
polarization 1 arrives, pair sum, 24-bit rounding to the port  partition  3
hub input register                                             top        1
adder tree and beam-sum register                               top        2
pilot subtraction, error register                              top        1
error times conjugate tap (2), scale and accumulate (1)        top        3
slots for the 2nd to 16th weight                               top        15
weight bus register, partition weight register                 both       2
total, end of a(T0) + 1 to end of a(T0) + 36                              35
allowed                                                                   38
=============================================================  =========  ======

Three cycles stay in reserve for layout. Any register added on the partition-to-hub wires
or on the weight bus spends them, and none may be added without updating this table and
the offsets above.

Effect-time rule
----------------

Slot k = 8c + 2d + p of the round starting at T0 is on the weight bus in cycle
a(T0) + 21 + k, and a(T) = a(T0) + 2 (T - T0). It is first used at the smallest T with
21 + k <= 2 (T - T0) + 6 + p, which gives

  T = T0 + 8 + 4c + d.

Both polarizations of dish d see their own slot at the same sample time. The last slot
(c = 1, d = 3) is in use from T0 + 15, so every update of a round is in use before the
next round starts at T0 + 16. A round keeps the engine busy until its last slot is on the
bus in cycle a(T0 + 18), so the engine is idle again from sample time T0 + 19.

Loop figure
-----------

The testbench prints ``FIGURE lms_loop_cycles`` from the outputs. It takes T_last, the
first output sample time that shows the update of the round's last present slot, and adds
the fixed offset from the buffer read (end of a(T) + 1) to the last cycle in which the
weight can be registered for (T, p), the end of a(T) + 6 + p:

  lms_loop_cycles = 2 (T_last - T0) + 5 + p.

With all dishes present, T_last = T0 + 15 and p = 1, which gives 36. The figure is the
35-cycle loop rounded up to the sample-time grid, and the limit is 38.

Memories
========

Sizes are from the macros' LEF views.

=================  ===================================  =====  ===============  ==========
Memory             Macro                                Count  Size (um)        Area (um2)
=================  ===================================  =====  ===============  ==========
alignment buffer   ``RM_IHPSG13_2P_256x32_c2_bm_bist``  8      702.83 x 136.97  96,267
delay-phase table  ``RM_IHPSG13_1P_256x64_c2_bm_bist``  4      784.48 x 118.78  93,181
pilot store        ``RM_IHPSG13_1P_256x32_c2_bm_bist``  2      416.64 x 118.78  49,488
beam buffer        ``RM_IHPSG13_2P_256x32_c2_bm_bist``  2      702.83 x 136.97  96,267
=================  ===================================  =====  ===============  ==========

A partition holds two alignment buffers and one table, 285,714 um2 of macros. The top
holds two pilot stores and two beam buffers, 291,510 um2.

=================  =======================================  ==========================
Memory             Ports and clocks                         Access
=================  =======================================  ==========================
alignment buffer   A write ``clk_pkt``, B read ``clk_dsp``  one write per cycle, a main
                                                            and an idle read per sample
                                                            time (polarization 1's idle
                                                            read only when needed)
delay-phase table  ``clk_dsp`` (dish gate)                  read in the even cycle when
                                                            its row changes, after a
                                                            reset and after a table
                                                            write; configuration in the
                                                            odd
pilot store        ``clk_dsp`` (LMS gate)                   read in the even cycle,
                                                            configuration in the odd
beam buffer        A write ``clk_dsp`` (packer gate),       one write per sample time,
                   B read ``clk_pkt``                       prefetch reads
=================  =======================================  ==========================

Every macro sits behind its wrapper. BIST inputs are tied inactive and the delay pins are
tied to 1 as the datasheet requires. Macro contents are not cleared by any reset.

Clock trunk and budgets
=======================

``clk_dsp`` enters on the west edge and runs as a placed and buffered trunk to six
regional gates, each a ``sg13g2_slgcp_1`` in the clock gate wrapper with ``SCE`` on
``scan_en``. Apart from them, the partition has two bank gates on ``clk_pkt`` (section
Bank gates), and synthesis infers no gate.

===========  ================  ===============================================
Gate         Instance          Enabled while
===========  ================  ===============================================
dish d       ``u_cg_dishD``    the dish is present, during its bring-up and
                               shut-down, for a configuration access to it,
                               and while a partner reset is being cleared
LMS          ``u_cg_lms``      a pilot window, from 16 sample times (one
                               round) before it to 24 after it, while a round
                               runs or the engine is busy, for a weight or
                               pilot access and for a bring-up weight load
packer       ``u_cg_pack``     the output is enabled, the packer is writing or
                               draining, and while a partner reset is being
                               cleared
===========  ================  ===============================================

Each enable is a flop in the control logic, placed beside its gate, clocked from the
ungated tree and fed a cycle early by the control state. All six are 1 from reset until
every partition's pipelined reset has released, so all partitions leave reset in the same
cycle.

Trunk
-----

The root buffer sits at the ``clk_dsp`` pin on the west edge. The trunk runs east along
the strip, 30 um below the south partitions, to the mouth of the spine, and north up the
spine to the hub, where the four dish gates stand. From the hub a run goes on north to the
LMS gate below the lower pilot store, and from the mouth a run goes east along the strip
to the packer gate. Buffers (``sg13g2_buf_16``) stand every 400 um, and delay cells in
front of each gate bring its arrival into 1.80 to 1.95 ns, aimed at 1.80 ns. After
routing, a gate that the flow's extraction reaches sooner than 0.820 ns at the fast corner
gets one more delay cell, or a smaller buffer in the one nearest it, as long as its slow
arrival stays under 1.95 ns and the partitions' leaves stay in their window (section Fast
corner). Three taps (``sg13g2_buf_8``) off the trunk feed the ungated leaves west of the spine, in it and east
of it. Each dish gate stands about 210 um into the spine from its partition's ``clk_dsp``
pin and drives a buffer beside the pin; the wire loads the gate to about 0.3 ns, and the
buffer gives the partition's tree a sharp edge.

The trunk crosses most of the 4.4 mm block, and on the lower routing layers its wire is
too slow to reach the gates within 2.0 ns at the slow corner. Its nets are therefore
routed on Metal5 and TopMetal1, at twice the default width and spacing (Design review,
section Review of the size change). The trunk report gives the arrival at every gate at
both corners.

Budgets
-------

All figures are for the slow corner.

=======================================================  ==============================
Stage                                                    Budget
=======================================================  ==============================
trunk, west root to each gate's clock pin                1.6 to 2.0 ns, aimed at 1.8 to
                                                         1.95 ns
gate cell                                                0.3 to 0.4 ns
arrival at each partition's ``clk_dsp`` pin              2.0 to 2.3 ns, the four within
                                                         0.15 ns
partition tree, ``clk_dsp`` pin to every flop and macro  2.2 to 2.55 ns, skew 0.35 ns
leaf window, every flop and macro pin in the block       4.2 to 4.85 ns
leaf insertion, everywhere                               5.1 ns at most, skew 0.7 ns
=======================================================  ==============================

The first plan placed the gates anywhere in 1.6 to 2.0 ns with a 0.25 ns gate cell and
partition leaves at 2.1 to 2.6 ns. Dish 0's earliest flop then landed at
1.6 + 0.25 + 2.1 = 3.95 ns and dish 1's latest at 2.0 + 0.25 + 2.6 = 4.85 ns, a skew of
0.9 ns against 0.7 ns (Design review, R8).

The four partitions are copies of one layout, so their internal trees are equal and the
spread of dish leaves across the block is the spread of the arrivals at their
``clk_dsp`` pins plus the partition skew, 0.15 + 0.35 = 0.5 ns. We measure the 0.15 ns
at the partition pins, after the gate cells, so that any difference between the four gate
cells counts against it. For the dish leaves to stay inside 4.2 to 4.85 ns, the arrival at
a partition pin must lie between 4.2 - 2.2 = 2.0 ns and 4.85 - 2.55 = 2.3 ns. The upper
ends of the trunk, gate and partition budgets add to 1.95 + 0.4 + 2.55 = 4.9 ns, so they
cannot all be used at once. A trunk at 1.95 ns needs a gate of 0.35 ns at most, or a
partition tree of 2.5 ns at most. The window is 0.65 ns wide, the dish leaves use 0.5 ns
of it, and the ungated top leaves, the LMS and the packer leaves take any place inside
it. The 0.25 ns between 4.85 ns and the 5.1 ns insertion limit is margin.

Fast corner
-----------

Kit cells are about 2.05 times faster at the fast corner than at the slow one, while the
gate-arrival window 1.6 to 2.0 ns has a ratio of only 1.25. A trunk that reaches a gate at
t ns at the slow corner reaches it at about t / 2.05 at the fast corner. The latest
allowed slow arrival, 2.0 ns, gives about 0.98 ns at fast. Meeting 1.6 ns at fast would
need 1.6 x 2.05 = 3.3 ns at slow, beyond the window, and leaves at
3.3 + 0.35 + 2.55 = 6.2 ns, beyond the 5.1 ns insertion limit. No trunk meets the window
at both corners. We aim the slow trunk at the top of its window, which gives the best fast
figure (about 1.0 ns), and the fast-corner arrival stands as an open item with its
measured figure and this cause (Design review, R9).

Three attempts measured this on copies of the routed top (Runs, Clock trunk at the fast
corner). Every buffer, inverter and delay cell of the kit is 2.2 to 2.4 times faster at
the fast corner, so the 2.05 above is if anything low. Only wire has a lower ratio, 1.24
to 1.38 in sign-off's RC corners, since its capacitance moves by 12% each way and its
resistance not at all; a trunk of pure wire would reach at most 2.0 / 1.27 = 1.57 ns. The
buffer trunk aimed higher in its window reached 0.90 ns before the dish leaves left the
4.85 ns leaf window. A trunk of long single wires reached 1.00 to 1.04 ns while keeping
the other budgets, with edges of about 1 ns on its wires, and was not taken.

The design's trunk reaches the gates at 0.82 to 0.87 ns. The pads in front of the gates
are set for the slow corner, so a gate low in its slow window is early at the fast one
too, and each 0.1 ns gained at slow buys only about 0.045 ns at fast. The routed stage
therefore holds each gate to a floor at the fast corner, 0.820 ns for the block and
0.807 ns for the square derivative, the earliest arrivals that earlier releases measured,
and the trunk report misses when any gate is reached sooner.

Gate enables
------------

An enable is launched by an ungated leaf and captured by its gate's latch at the next
rising edge at the gate's clock pin. In the worst case the launch is at the latest leaf,
4.85 ns, and the capture at the earliest gate arrival one period later,
1.6 + 7.407 = 9.007 ns, which leaves 4.16 ns. The enable flop's clock-to-output
(about 0.45 ns), the gate's setup (about 0.3 ns) and the setup uncertainty (0.223 ns)
take about 1.0 ns, so about 3.2 ns remain for the wire. The flop sits beside its gate, so
the wire takes little of this. The aimed figures (launch at 4.6 ns, gate at 1.8 ns) give
about 0.4 ns more.

Hold is easy at both corners, because the enable changes after a leaf edge, at 4.2 ns or
later, well after the gate edge it must not disturb (2.0 ns at most). At the fast corner
the same holds at about half these times. In ``shift`` the gates are forced on through
``SCE`` and the enables do not matter. In ``capture`` and ``atspeed`` the
enables are scan flops loaded by the shift, and they close with the margins of ``func``
(``atspeed``) or more (``capture``).

Packet clock
------------

``clk_pkt`` is one balanced tree. Its port registers lie within 0.3 ns of the mean
arrival at them. ``hclk`` reaches only the AHB slave and the hclk side of the bridge.

Bank gates
----------

The storage of each staging FIFO (24 entries of 34 bits, 816 flops per polarization) is
about a third of the partition's flops, and it changes only in a cycle that pushes a beat
of its own polarization. A packet pushes in 65 cycles (beat 3 with the first sample, 63
beats of two samples, and beat 67 with the last one), and the two polarizations' packets
alternate. With packets back to back each polarization gets one packet every 222
``clk_pkt`` cycles, so a bank loads in 29% of the cycles at the full input rate, 27% at the
real-time rate and 20.7% in the power workload. Each bank therefore has a clock gate of its
own, in the clock gate wrapper with ``SCE`` on ``scan_en``:

+---------------------------+-------------------------------------+----------------------+
| Gate                      | Bank                                | Enabled while        |
+===========================+=====================================+======================+
| ``u_engineP.u_staging``   | storage of polarization P's staging | a beat is pushed     |
| ``.u_gate``               | FIFO, ``entry[0:23]``               |                      |
+---------------------------+-------------------------------------+----------------------+

The enable is the push itself, because nothing else changes the storage. The FIFO's
clear (the write engine's ``!enable``), a lone ``clk_pkt`` reset and a dish going absent
reset only the pointers and the count, which stay on the free clock, and the storage's
reset is asynchronous. An entry that is not pushed keeps its value whatever the pointers
say, so a bank that is closed through a clear or a restart shows the same contents as an
ungated one.

The gates are on ``clk_pkt``, which has no insertion window, so the six regional gates and
the ``clk_dsp`` budgets above are untouched. The gate cell takes 0.11 to 0.19 ns at the
fast corner and 0.23 to 0.41 ns at the slow one. Each gate heads its own subtree, and the
tree builder balances that subtree against the free ``clk_pkt`` leaves, so that the gated
leaves land within the tree's own skew. Otherwise scan hops from the parser's beat
register into the storage, which have about 0.15 ns of hold slack at the fast corner,
would fail. The layout's stage report gives the gated leaves as rows of their own.

The staging FIFOs stand beside the alignment buffers at the west end, about 1.7 mm from the
``clk_pkt`` pin, so a gated branch (the wire across the partition, the gate and three levels
for 816 flops) is about 0.2 ns longer than the free tree, and balancing moves every free
leaf that much later. The receive FIFO's registers, which take the ``in_`` ports, must stay
where release 1.2 clocked them. They are therefore taken off the balanced tree after it is
built and given a branch of their own from the ``clk_pkt`` pin, delayed to release 1.2's
arrival. No port register sits behind a gate. The enable comes from the parser's registered
state through the push logic and reaches the gate's latch with more than 4.5 ns to spare at
the slow corner. In ``shift`` the gates are open through ``SCE``; in ``capture`` and
``atspeed`` they follow the push that the capture computes.

Reads of the delay-phase table
------------------------------

The datapath needs the row of its phase once per sample time, and the row stays the same
for as long as the fractional delay stays within one of the 256 phases. The table port
therefore enables the macro in the even cycle only when it has to: when the row register
has not been loaded since reset, when the row index differs from that of the row register,
or when a configuration write has reached the macro since the row register was loaded.
Otherwise the macro is left idle. The row register loads only in the odd cycle after a
datapath read, and then records that read's row index. It never takes the macro's output
after a configuration read, and it keeps its value, which is the value a read would have
returned, until the next datapath read. A write taken in the odd cycle in which the row
register loads counts as coming after that load, so the next even cycle reads again. After
a reset release the partition sees two even cycles in a row, and a read in the first of
them is simply repeated in the second. A dish gate closed for an odd number of cycles also
gives two like cycles in a row, which only an absent dish sees.

Idle reads of the alignment buffers
-----------------------------------

Polarization 1 runs one cycle behind polarization 0 on delayed copies of the time and the
integer delay, so in its idle cycle the address of its next main read is already known
inside the partition. It is the address that polarization 0 reads in that very cycle. Its
idle read is therefore issued only when that next address is two past its last main read,
which is the only case in which the history takes it (about 6% of sample times in the
power workload). The history, the taps and the underrun count are exactly those of an idle
read in every sample time, for every sequence of even and odd cycles that a present dish
sees: alternation, with the two even cycles after a reset release.

Polarization 0's idle read is kept in every sample time. It is issued in the cycle in which
the next T is on the ``time_sample`` port but not yet in the partition's time register. The
decision would need a path from that port through the subtraction to the macro's enable in
the same cycle, and the top's setup margin on that arc is 0.093 ns, which such a path would
spend. The delay's rate alone cannot decide it, because a time load can move T at any sample
time without notice, and an idle read missed then would bring back the fault of release 1.1
(Design review, section Faults found after release).

Crossings and resets
====================

Crossings
---------

====================================================  ======================================
Crossing                                              Scheme
====================================================  ======================================
sample data ``clk_pkt`` to ``clk_dsp``                through the alignment buffers
beam data ``clk_dsp`` to ``clk_pkt``                  through the beam buffers
write index of each alignment buffer                  Gray-coded count of buffer writes
                                                      (mod 256), descriptor by toggle
                                                      request and acknowledge
packet-side counters to the configuration path        snapshot by toggle request and
                                                      acknowledge
beam buffer pointers                                  Gray-coded, two-flop synchronizers
packet first-sample time                              toggle handshake, qualified data
AHB access to ``clk_dsp`` and back                    toggle request and acknowledge,
                                                      qualified address and data
dish present into ``clk_pkt``, packet side idle back  two-flop synchronizers
each domain's reset into the other domains            two-flop synchronizers that clear that
                                                      side of every crossing
====================================================  ======================================

The acknowledge of the AHB crossing passes one stage more than the reset synchronizer on
the same path, so that ``hclk`` always sees a ``clk_dsp`` reset before a false
acknowledge. The packer keeps its cleared flag and the descriptor toggle three ``clk_dsp``
cycles apart. The toggle has no reset and falls only once the flag has stood three cycles,
and the packer runs again only three cycles after that. Three cycles, 22.2 ns, exceed a
``clk_pkt`` period and the crossing's bound of 7.407 ns together, so the egress, which
synchronizes both in two stages, sees the flag rise before the toggle falls and the toggle
fall before the flag falls. The request of the sent-count snapshot passes three stages on
``clk_dsp``, one more than the egress's live flag. A toggle that a reset or a clear moves
is therefore never taken as a new descriptor or snapshot.

Reset structure
---------------

Each of ``rst_dsp_n``, ``rst_pkt_n`` and ``hresetn`` is asserted asynchronously and
released through a two-stage synchronizer in the top. The ``clk_dsp`` and ``clk_pkt``
resets then pass three pipeline stages in the top on the ungated clock of their domain and
one local stage on the gated clock in each partition, the LMS engine and the packer.
Every stage is cleared asynchronously, so assertion reaches every flop of the domain at
once, and release takes 2 + 3 + 1 = 6 cycles of the domain's clock. The AHB slave's
response and ``hreadyout`` logic are reset directly by ``hresetn``, and its address-phase
capture has no reset but is held while ``hresetn`` is asserted.

The register path needs three resets of its own. The ``clk_dsp`` side of the AHB crossing
is cleared by either ``rst_dsp_n`` or ``hresetn``, through a synchronizer on ``clk_dsp``,
so neither side of its toggle handshake is left half done. The answer registers (read data
and error flag), which ``hclk`` reads as data qualified by the acknowledge toggle, are
cleared by ``hresetn`` alone. A core reset must not clear them, because an acknowledge
may already be crossing, and ``hclk`` would then complete the access with cleared data.
For refusing reads of packet-side counters, ``clk_dsp`` and ``hclk`` each keep a
synchronized view of the packet-side reset. The ``clk_dsp`` view stays asserted for about
7 cycles after it sees the release, which covers the partitions' own release stage and
their synchronizer.

A domain's reset clears the toggles, pointers and flags on its side of every crossing but
never the payload registers that the partner captures, which keep their last value, so the
partner takes either a whole value or none. The partner side sees the reset through its
synchronizer, which for the gated ``clk_dsp`` regions sits on the ungated clock in the
top, opens the gates and clears its own side. The framing next to a crossing restarts with
it. What each reset does alone and together is listed in the Interface specification,
section Resets.

Minimum reset length
--------------------

Because assertion is asynchronous, the reset domain itself is cleared at once. The pin
must stay asserted until every partner side has seen the reset, cleared its half of each
crossing, and had that clear acknowledged back, because the domain may start a new
handshake as soon as it releases. The longest chain is ``rst_pkt_n`` against the
``clk_dsp`` side of an absent dish, whose gate is closed.

+--------------------------------------------------------------------+--------+
| Step                                                               | Stages |
+====================================================================+========+
| top synchronizer on the ungated ``clk_dsp``, one more for sampling | 3      |
+--------------------------------------------------------------------+--------+
| control decision and registered gate enable                        | 2      |
+--------------------------------------------------------------------+--------+
| first gated edge                                                   | 1      |
+--------------------------------------------------------------------+--------+
| partition's synchronizer of its ``rst_pkt_n`` on the gated clock   | 2      |
+--------------------------------------------------------------------+--------+
| clear of the partition's side of each crossing                     | 1      |
+--------------------------------------------------------------------+--------+
| clear acknowledged to ``clk_pkt``, one stage more than a reset     | 4      |
| synchronizer, with sampling                                        |        |
+--------------------------------------------------------------------+--------+
| total                                                              | 13     |
+--------------------------------------------------------------------+--------+

The other chains are shorter. ``rst_dsp_n`` against ``hclk`` takes 3 stages of
synchronizer, 1 of clear, 2 for the ERROR response and 4 of acknowledge (10), and
``hresetn`` against the bridge's ``clk_dsp`` side takes 3 + 1 + 4 = 8. We count every
stage at one period of the slowest clock of the mode, which bounds stages on faster
clocks, and we do not credit the 6-cycle release of the reset domain. We then double the
13 periods and round up to 32, because the pipeline depth of the partition resets is set
in layout and may grow. The minimum length of each reset is therefore

* 32 x 10 ns = 320 ns in ``func``, where ``hclk`` is the slowest clock,
* 32 x 40 ns = 1.28 us in ``shift``.

Two handshakes are not bounded by this figure and wait on their own acknowledge instead.
After a ``clk_dsp`` reset the packer stays cleared until the egress has formed the last
beat of a packet already on ``m_axis``, and of the beam 1 packet of the same sample time if
the beam 0 packet was within two beats of its end when the egress saw the reset, which
back-pressure can stretch. After ``hresetn`` the slave holds a
new access until the bridge's ``clk_dsp`` side has finished any access still in flight.

Mode changes
============

Bring-up of dish d (``CTRL.dish_enable`` bit d rises) opens its gate and keeps it open 48
cycles while the partition brings its delay forward (section Delay). It then sends the
dish's four master weights on the weight bus and sets ``ctl_present``. The read side's
view of W is invalid while the dish is absent and becomes valid at the first descriptor
after ``ctl_present`` rises. The packet side starts at the next packet start, and the hub
unmasks the dish 16 sample times later, once its pipeline has flushed. How long the
bring-up takes is free. ``STATUS`` bit d shows when ``ctl_present`` is set. Shut-down
clears ``ctl_present`` and masks the dish in the hub at once. The packet side drops any
packet in progress at once and reports idle, and the gate closes once ``ctl_idle`` is
seen, at least 8 sample times later, so that the cleared ``ctl_present`` has crossed and
the idle flag is fresh. An absent dish's input bus is drained and its packets are counted
as discarded.

Weight and pilot writes while pilot windows are enabled get an ERROR response. Once
windows are disabled, they wait until the LMS engine is idle, at most one round's tail. A
round that starts at T0 keeps the engine busy through sample time T0 + 18. A weight write
to an absent dish updates only the master copy, which reaches the partition at bring-up.
Delay-phase rows and delays are committed whole from holding registers.

A beam swap exchanges which weight set and pilot serve output beam 0, in every partition
and the LMS engine at once, through the ``time_swap`` level. The partitions keep no map of
their own. A swap due inside a pilot window, or while a round is still running, waits
until no window is active and the engine is idle, so after a round that started at T0 it
takes effect at T0 + 19 at the earliest.

Pilot windows open and close on sample times from the schedule. Outside them the pilot is
zero and no round starts.

Floorplan
=========

The block is 4423.68 um wide and 2124.36 um tall, about twice as wide as it is tall. The
four partitions stand in two rows of two on either side of a north-south spine, over a
strip that runs along the whole south edge. Widths are whole sites of 0.48 um and heights
whole rows of 3.78 um, so every partition orientation keeps the routing grid.

+--------------------------------------------+--------------------------------------------+
| Dimension                                  | Size (um)                                  |
+============================================+============================================+
| partition outline                          | 1956.96 x 873.18                           |
+--------------------------------------------+--------------------------------------------+
| spine                                      | 500.16 wide                                |
+--------------------------------------------+--------------------------------------------+
| strip                                      | 332.64 tall (88 rows)                      |
+--------------------------------------------+--------------------------------------------+
| channel between the two rows of partitions | 37.80 (10 rows)                            |
+--------------------------------------------+--------------------------------------------+
| core, 2 x 1956.96 + 500.16 across and      | 4414.08 x 2116.80                          |
| 332.64 + 2 x 873.18 + 37.80 up             |                                            |
+--------------------------------------------+--------------------------------------------+
| margin to the die edge                     | 4.80 west and east, 3.78 south and north   |
+--------------------------------------------+--------------------------------------------+

The north row of partitions reaches the north edge of the core, so the only plain channel
is the 37.8 um one between the rows, within the 40 um allowed. The spine holds the hub,
the LMS engine and the pilot stores and is not a channel.

===========  ==========  ===========  ==========
Instance     Place       Orientation  Corner
===========  ==========  ===========  ==========
``u_dish0``  south-west  R0           north-east
``u_dish1``  south-east  MY           north-west
``u_dish2``  north-west  MX           south-east
``u_dish3``  north-east  R180         south-west
===========  ==========  ===========  ==========

The last column names the corner that carries the partition's interface, which in every
case lies at the hub in the middle of the spine.

Partition layout
----------------

Utilization is standard-cell area (clock and repair buffers included, fill excluded) over
the core area less the macros, on the routed layout, and must not exceed 52%. The core is
sized from the synthesized netlist at ``TAPS`` = 2:

=========================================================  ==============
Item                                                       Area (um2)
=========================================================  ==============
synthesized cells                                          577,000
scan flops, 5,553 flops at 14.5 um2 each more              80,500
placement repair, about 6%                                 39,500
clock tree and its repair                                  30,000
standard cells in all                                      727,000
at 52%                                                     1,398,000
macros (two alignment buffers, one delay-phase table)      285,700
core                                                       1,684,000
=========================================================  ==============

We kept the planned shape of about 2.25 to 1, which gives 229 rows (865.62 um) by 4,057
sites (1947.36 um), a core of 1,685,654 um2. A margin of 10 sites on the east and west
sides and one row on the north and south sides gives the outline of 1956.96 x 873.18 um.
The placed partition reached 49.8% and the latest routed one 51.3%. The scan-flop figure
is the kit's. Sizing with 20 um2 per flop would have made the core about 3.5% larger than
needed (Design review, section Review of the size change).

In the partition's own coordinates (R0) the interface is on the east edge, gathered toward
the north-east corner. The two alignment buffers lie side by side along the north edge
from the west end, with their pins on their lower edge facing inward, and take about
1426 um of the 1947 um. The delay-phase table lies along the south edge under them, flipped
(MX) so that its pins face inward too. The macros take 137.0 + 118.8 = 255.8 um of the
865.6 um height, and the datapath runs in the 578 um between them and their 16 um halos.
The east quarter of the partition, beside the pins, holds no macro, so the ingress,
configuration and sum logic can sit near its ports.

The partition's pins are all on the east edge, on every second Metal3 track (0.84 um),
from 5 um below the north-east corner downward, and they lie on the top's track grid in
every orientation. They are placed in groups with 8 tracks between groups: ``clk_dsp``
nearest the corner, then the configuration port, the time bus, the weight bus, the tap
port, the sum port, the control and reset pins, the test pins, the upper half of the input
bus with ``in_tlast``, ``in_tvalid`` and ``in_tready``, ``clk_pkt``, and the lower half of
the input bus with ``rst_pkt_n``. The input bus keeps the top's byte striping, each byte of
``in_tdata`` followed by its ``in_tkeep`` bit. The 368 pins take about 335 um of the
873 um edge. Each clock pin has a group gap on both sides, so no signal pin runs beside
it.

Top layout
----------

The striped pin order drags every dish's input bus along the whole south edge. The input
registers follow the stripes along the strip, each dish's bus is gathered from the whole
edge to its partition, and the four buses climb the spine's south half to the hub. The
top's own logic is drawn to three places, each found by its registers and the logic that
feeds only them:

* the AHB-Lite slave and the control logic at the west end of the strip, beside the AHB
  pins, in a stretch as long as their cells need at the placement density,
* the packer and the egress in the strip east of the spine, around the beam buffers and
  under their pins,
* the hub, the LMS engine and the bridge's ``clk_dsp`` side in the spine, from the strip
  up to the lower pilot store, beside the partitions' interface corners.

The bridge gathers the four partitions' 32-bit read buses in the spine, so only one read
bus crosses the strip to the AHB slave. The strip under the spine is left to the input
registers, since any other unit placed there would push them west of the spine's mouth
and make the east partitions' buses cross it twice.

The pilot stores, 416.64 um wide, stand unrotated in the spine with their pins down and
41.76 um to spare on each side of the 500.16 um spine. The store of set 0 stands just
clear of the north partitions' interface pins, so that no bus between the hub and a
partition passes it, and the store of set 1 stands ten rows below the north edge, so that
the scan pins pass beside it. The beam buffers stand side by side at the east end of the
strip, beam 1 at the east edge, against the strip's north side with their pins facing
south into the packer and the egress.

The top has about 2.5 mm2 outside the partitions, of which 0.29 mm2 is macros. Its
35,700 synthesized cells, about 0.75 mm2 once placed and repaired, are spread along the
buses, so its placement is set by wiring rather than by area.

Pins
----

+------------------------+--------------------------------------------------------------+
| Edge                   | Top ports                                                    |
+========================+==============================================================+
| south                  | ``s0_axis_*`` to ``s3_axis_*`` striped byte by byte, then    |
|                        | ``m_axis_*`` at the east end, with ``clk_pkt`` and           |
|                        | ``rst_pkt_n`` amid the stripes                               |
+------------------------+--------------------------------------------------------------+
| west, within the strip | ``clk_dsp``, ``rst_dsp_n``, ``hclk``, ``hresetn``, ``ahb_*`` |
+------------------------+--------------------------------------------------------------+
| north, over the middle | ``scan_en``, ``test_mode``, ``scan_in*``, ``scan_out*``      |
| third of the spine     |                                                              |
+------------------------+--------------------------------------------------------------+

From west to east the south edge carries, for byte k from 0 to 7 and for dish d from 0 to
3, ``sD_axis_tdata`` bits 8k + 7 down to 8k and then ``sD_axis_tkeep[k]``, with
``clk_pkt`` and ``rst_pkt_n`` between bytes 3 and 4. Then come each input bus's
``tvalid``, ``tlast`` and ``tready``, dish by dish, and last ``m_axis_*`` in the same
byte order with its ``tvalid``, ``tlast`` and ``tready`` at the east end. The 377 pins are
spread evenly over the whole edge. The west pins are spread over the strip's height, from
its north end down.

Partitions route signals up to Metal5 and use Metal5 and TopMetal1 for their grid. The top
routes signals up to TopMetal1, and TopMetal2 carries chip power.

Power grid
==========

In this kit Metal1 and Metal5 both run horizontally and TopMetal1 vertically, so the
Metal1 rails and the Metal5 straps never cross, and both are joined through TopMetal1.

=====================  ===========================================  ===========================================
Layer                  Partition                                    Top
=====================  ===========================================  ===========================================
Metal1                 rails on every row, 0.44 um                  rails on every row, 0.44 um
Metal5                 1.6 um straps in the middle of a row, one    1.6 um straps in the middle of a row, one
                       VDD and VSS pair every 8 rows (30.24 um)     pair every 16 rows (60.48 um), and 2.0 um
                                                                    straps at 16 um pitch over the macros
TopMetal1              3.2 um straps, VDD and VSS 4 um apart, a     2.2 um straps, 4 um apart, a pair every
                       pair every 50.4 um, the partition's supply   100.8 um
                       pins
TopMetal2              none                                         4.0 um straps, 6 um apart, a pair every
                                                                    40 um, chip power
=====================  ===========================================  ===========================================

In the partition the rails join TopMetal1 through via stacks where they cross it, and the
Metal5 straps join TopMetal1 where they cross it. Each Metal5 strap lies in the middle of a
row, clear of both rails, so no via stack of the other net meets it. Every SRAM's supply
pins run upright on Metal4 and the Metal5 straps cross and join them, the shortest pin
being 38.8 um long against the 30.24 um strap pitch. One pair every 8 rows leaves 89% of
Metal5 for signals.

The top repeats the arrangement more sparsely. Its first grid had the Metal5 straps on the
rails, joined to them along their whole length, which built a wall of vias across Metal2
to Metal4 every 60 um that every bus climbing the spine had to cross, and global routing
overflowed by 45,600. With the straps moved to mid-row, joined only to TopMetal1, and
TopMetal1 thinned to 2.2 um at 100.8 um, the overflow fell to 313 (Runs, section
Placement at both levels). TopMetal2 joins the top's TopMetal1 straps and the partitions'
TopMetal1 pins where it crosses them, and the Metal5 straps over the pilot stores and beam
buffers join their Metal4 pins and TopMetal1.

The kit's rule TM2.bR asks for 5 um between TopMetal2 lines that run side by side for more
than 50 um where one of them is wider than 5 um, in straps and rings alike. The TopMetal2
straps are 4 um wide, so the rule never applies, and VDD and VSS stand 6 um apart anyway.

The static drops of the two levels add, so the 3% limit per rail is shared. The partition
may drop 1.5% and the top 1.5%, which is 18 mV of the 1.2 V supply for each level and
rail. At an estimated 0.5 W/mm2 the top's rails drop under 1 mV between TopMetal1 straps
100.8 um apart, and every TopMetal1 strap meets TopMetal2 within 20 um. The static drop has
not yet been analysed on the routed layout with the activity of the testbench's workload
run, so these widths and pitches rest on that estimate.

Scan
====

Every flop is on a chain, and a chain stays in one clock domain. Partitions have four
chains, with ``scan_in[1:0]`` on ``clk_dsp`` and ``scan_in[3:2]`` on ``clk_pkt``. The top
has eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, and joins the partition chains
through the partition ports. Top chains 0 to 3 shift on ``clk_dsp``, chains 4 to 6 on
``clk_pkt`` and chain 7 on ``hclk``, and the partitions' chains are dealt out to the top
chains of their own clock. ``test_mode`` makes the
reset synchronizers pass the pin resets, and is 0 in ``func``. Flops are swapped after the
floorplan and chains are stitched by location after global placement. ``scan_out`` is tied
to 0 in the RTL and driven by the stitched chains.

Spare cells
===========

From release 1.5 both levels carry spare cells, so that a late change can be made in the
metal layers alone on the same base layers. The spares stand in clusters, and every
standard cell of a level has a cluster within 200 um (Manhattan distance). Every spare is
named ``spare_*``, so the flow, the checks and an ECO script find them by query.

Clusters
--------

A cluster is a tile of three rows, 29.76 um wide and 11.34 um tall, with two sites between
neighbouring cells so that the detailed placer's padding fits. Its cells are named
``spare_<cluster>_<member>`` (``spare_12_mux2``, ``spare_12_nand2_0``), and clusters are
numbered by rows from the south-west.

======================================  ======  ===========================================
Cell                                    Count   Purpose
======================================  ======  ===========================================
``sg13g2_nand2_1``, ``sg13g2_nor2_1``   2 each  logic
``sg13g2_inv_1``                        2       logic
``sg13g2_and2_1``, ``sg13g2_or2_1``     1 each  logic
``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``  1 each  logic
``sg13g2_mux2_1``                       1       logic
``sg13g2_xor2_1``, ``sg13g2_xnor2_1``   1 each  logic, compares and parity
``sg13g2_buf_4``                        1       driving a long ECO net
``sg13g2_antennanp``                    2       antenna diodes for ECO nets
``sg13g2_sdfrbpq_1``                    1       scan flop with asynchronous reset
``sg13g2_tielo``                        1       holds every gate input, both diodes and
                                                the flop's D low
``sg13g2_tiehi``                        1       holds the flop's reset inactive
======================================  ======  ===========================================

The 19 cells take 226.8 um2, of which the flop alone takes 63.5 um2. Spare outputs are
left open.

Placement
---------

The clusters are placed after global placement, ahead of the scan stitch, on a staggered
grid over the rows. Rows of grid points lie at the foot of the lowest standard-cell row,
at the head of the highest and evenly between, at most 185 um apart, and every second row
of points is shifted by half a pitch. With a point pitch p and a spacing h between rows of points, no spot is
farther than (p / 2 + h) / 2 from a point. The rows' width is therefore divided into the
fewest equal steps p with p <= 2 (2 x 185 - h). The 15 um between 185 and 200 um is left
for the moves below and for legalization.

A grid point with no row within 185 um, such as one over a partition in the top, is
dropped.
Every other point moves to the nearest place where the tile's three rows lie in free row
space, which takes it off the macros and partitions. Where a row is then more than 185 um
from every cluster, a cluster is added at the nearest free place, until no such row is
left. The flow stops if any row lies farther than 200 um from a cluster. The figures below
are from the flow's logs of global placement in run W7.

=========  =========================  ===========  ===========  ========  ========  ==========
Level      Rows of points             Point pitch  Grid points  Kept      Added     Clusters
=========  =========================  ===========  ===========  ========  ========  ==========
partition  6, 173.1 um apart          389.5 um     33           33        2         35
top        13, 176.4 um apart         367.8 um     163          59        3         62
=========  =========================  ===========  ===========  ========  ========  ==========

The farthest row lies 184.4 um from a cluster in the partition and 180.8 um in the top.
After legalization the spare check measured every cell of the placed partition within
187.8 um of a cluster's centre. The top's clusters lie in the strip and the spine, the only
places in the top with rows.

=========  ========  ===========  =============  ================================
Level      Clusters  Spare area   Revision ties  Share of the core less macros
=========  ========  ===========  =============  ================================
partition  35        7,938 um2    none           0.57% of 1.40 mm2
top        62        14,062 um2   8, 58 um2      not limited
=========  ========  ===========  =============  ================================

The spares therefore add 0.57 points to the partition's utilization, whose limit is 52%.

Capacity
--------

The clusters are meant for a change of about 30 gates and 4 flops in one unit of a level.
The partition has one cluster for every 40,000 um2 of its core less the macros, a square
of 200 um, so a
unit that spans about 400 by 400 um has four clusters within it, with 56 gates and 4 flops.
The margin over 30 gates covers a change whose gates do not match the mix of a cluster.

Nets from a cluster to the logic that it joins run 200 to 400 um. The input of a
``sg13g2_nand2_1`` has 0.24 um2 of gate area and reaches the kit's cumulative antenna ratio of 200
with about 240 um of 0.2 um Metal2, so such a net can fail the antenna check. A diode is a
new cell, which a metal-only change cannot add, so each cluster carries two (Design
review, M4).

Spare flops
-----------

A spare flop is an ordinary sink of the clock tree. When its cluster is placed, its clock
pin joins the clock net of the functional flop nearest the cluster and its scan-enable pin
joins that flop's scan-enable net. The tree builder then puts it on a leaf like any other
flop, counted within the leaf's fanout limit of 8, and the scan stitch puts it on a chain
of its clock. Its D is tied low and its reset held inactive.

An ECO that uses a spare flop changes only its D, its reset and the loads of its Q. The
flop's Q keeps its scan connection, so its chain still shifts through it. We do not leave
spare flops unclocked, because joining one to a leaf later would make a ninth sink on most
leaves, which the electrical check refuses, or need a new buffer, which a metal-only change
cannot add (Design review, M1).

=========  ==================================================  ==================================
Level      Clock of the spare flops                            Flops
=========  ==================================================  ==================================
partition  ``clk_dsp``                                         20
partition  ``clk_pkt``                                         15, 7 of them behind the staging
                                                               FIFOs' bank gates
top        ``clk_dsp``                                         42, 21 of them behind the LMS gate
                                                               and 3 behind the packer gate
top        ``clk_pkt``                                         17
top        ``hclk``                                            3
=========  ==================================================  ==================================

A flop behind a gate is clocked only while that gate is open, so it suits a change to the
logic behind the same gate. The counts are those of the final layouts of run W7, with each
flop's clock traced from its clock pin through the tree's buffers and clock gates to its
port. The Integration notes, section Spare cells, list the spares of each level by region.

Spare flops and the ``clk_pkt`` tree
------------------------------------

Spare flops do not set the depth of the top's ``clk_pkt`` tree. In release 1.5 every
register of the top is 11 cells from the port, as in release 1.4, and a rebuild of the tree
without its 17 spare flops came out later, not earlier. The tree builder clocks the top's
registers just after the partitions' latest internal ``clk_pkt`` leaf in the partition
view, counted from its own arrival at the partition pins. It reached those pins through a
first branch point at the hub, so the top's registers landed 0.37 ns later than in release
1.4 and 0.21 ns after the partitions' mean leaf (Runs, The top's clk_pkt tree in release
1.5).

The next base layers will therefore place the ``clk_pkt`` root and its first branch point
by script in the strip beside the port, as the ``clk_dsp`` trunk is placed, with one branch
up the spine to the four partition pins and one along the strip to the top's registers and
spare flops. The builder then works below the register branch only, and that branch is
delayed at its root so that the top's registers sit at the partitions' mean ``clk_pkt``
leaf arrival, as each ``clk_dsp`` branch is aimed at the partitions' leaves. This needs new
base layers, so releases 1.5 and 1.6 keep the tree as it is.

Protection
----------

Spare gates, diodes and ties are marked ``dont_touch``, which keeps them out of repair,
sizing and buffer removal. Spare flops are not, because the tree builder stops on a
``dont_touch`` sink. The spare check guards them instead (section Checks). The two tie nets
of each cluster are marked as well, since repair would otherwise buffer the tie-low cell's
31 loads. The layout database refuses to connect a pin to a net marked ``dont_touch``, so an
ECO clears the mark on each cell and net that it edits and sets it again afterwards.

REVISION metal field
--------------------

``REVISION`` returns the base-layer revision in bits 15 to 8 and the metal revision in bits
7 to 0 (Interface specification, section REVISION). The base field is a constant of the
RTL. Each bit of the metal field comes from its own tie cell, in the ``metal_tie`` wrapper
of ``rtl/common/``, as ``u_control.u_metal_revision0`` to ``u_metal_revision7``. In release
1.5 all eight are tie-low cells, and each drives one gate of the register read multiplexer.

Synthesis keeps the eight ties and carries no constant through them. They are marked
``dont_touch`` before the floorplan, because the floorplan's tie repair would otherwise
replace each one under a new name. After global placement the flow puts a spare tie of the
other value beside each one, two sites to its east, as ``spare_revision_<bit>``, and marks
it, the functional tie and the tie's net ``dont_touch``. A metal-only ECO of either level
sets the next metal revision by moving the load of each bit that changes from its tie to
the spare beside it, a change of wires and vias alone. Every such ECO increments the
field, the partition's ECOs as well, since the register is in the top. Release 1.6 sets
the metal revision to 1 in this way, with the load of bit 0 moved from
``u_control.u_metal_revision0`` to ``spare_revision_0`` (section Metal-only change of the
timebase).

Checks
------

The spare check reads every stage database of a level from global placement to the last
one asked for, and fails unless

* each kind of spare has the same count at every stage, and every cluster is complete and
  numbered without gaps,
* from legalization on, every standard cell lies within 200 um of a cluster's centre,
* every input of a spare gate or diode is driven by a tie cell and no spare output has a
  load,
* gates, diodes and ties are ``dont_touch`` and flops are not,
* each spare flop has D tied low, its reset tied high, its scan enable on ``scan_en``, a
  clock that traces back to ``clk_dsp``, ``clk_pkt`` or ``hclk`` and, from the clock tree
  on, a place on a leaf of at most 8 sinks, and both its scan input and its Q on a chain,
* in the top, each of the eight ``spare_revision`` ties is present, of the other value
  than its functional tie and within 20 um of it.

``make check-spares`` runs the check on both levels through the final database, and
``make signoff`` runs it with the project's other checks. CI runs it on the partition that
it places (``make check-spares-dish-placed``). ``make check-spares-fails`` removes one
cluster and opens one spare input in a copy of the placed partition, and passes only when
the check then fails.

Square derivative
=================

A second chip takes the block in a square slot, at most 3,100 um wide and 3,100 um tall,
where the released block is 4,423.68 by 2,124.36 um. Release 2.0 adds a derivative of the
block for that slot, beside the released one. The derivative carries the function of the
block's release 1.10 on base layers of its own (release 2.2), and its ``REVISION`` reads
0x00000300 (Interface specification, section REVISION). Its clocks, modes, port budgets, pin order, trunk and
gates, utilization, channels, layers and IR drop are those of the sections above. Only its
floorplan and the stage budgets of its clock trees differ, and this section gives them.

Names
-----

The derivative's partition is ``dbf_dish_sq``, placed four times as ``u_dish0`` to
``u_dish3``, and its top is ``lychee_dbf_sq``. Instances, clocks, modes and ports keep the
released names. The hardened cells are a second layout of the same logic at another
outline, and both blocks are handed off from this repository. A library or GDS merge that
reads the views of both would keep only one cell of each name. The derivative's views
(netlist, DEF, LEF, Liberty and GDS) therefore carry cell names of their own (Design
review, G6). The RTL modules keep their names in ``rtl/``. The derivative's sources are a
copy of the block's with a patch of its own for ``REVISION`` and the two modules renamed,
and synthesis, equivalence, the benches and sign-off of the derivative work on that copy.

Both blocks are laid out from the same RTL. The derivative's layout scripts are files of
their own. Where one of the block's scripts serves, they source it and set its variables in
the derivative's own configuration. Several of the block's top scripts find the partitions
by their cell name, and the derivative runs them as they stand, with its own cell name put
in place of the block's as each is read. A change to a shared script therefore changes
both layouts, and both are laid out and signed off again after one.

Outline
-------

The partition keeps the released core area, since its netlist is the same and its
utilization must stay at or below 52%. Four such partitions, the spine, the channel
between the rows and a strip fit the slot only in the released arrangement, two rows of
two partitions on either side of a north-south spine, over a strip along the south edge.
The slot's width sets the partition's width, the released core area sets its height, and
the strip takes what is left of the slot's height.

+--------------------------------------------+--------------------------------------------+
| Dimension                                  | Size (um)                                  |
+============================================+============================================+
| partition outline                          | 1295.04 x 1319.22                          |
+--------------------------------------------+--------------------------------------------+
| partition core                             | 1285.44 x 1311.66 (2,678 sites, 347 rows)  |
+--------------------------------------------+--------------------------------------------+
| spine                                      | 500.16 wide                                |
+--------------------------------------------+--------------------------------------------+
| strip                                      | 415.80 tall (110 rows)                     |
+--------------------------------------------+--------------------------------------------+
| channel between the two rows of partitions | 37.80 (10 rows)                            |
+--------------------------------------------+--------------------------------------------+
| core, 2 x 1295.04 + 500.16 across and      | 3090.24 x 3092.04                          |
| 415.80 + 2 x 1319.22 + 37.80 up            |                                            |
+--------------------------------------------+--------------------------------------------+
| die                                        | 3099.84 x 3099.60                          |
+--------------------------------------------+--------------------------------------------+
| margin to the die edge                     | 4.80 west and east, 3.78 south and north   |
+--------------------------------------------+--------------------------------------------+

Across, the die is 2 x 1295.04 + 500.16 + 9.60 = 3099.84 um. With the released spine and
margins a partition may be at most (3100 - 500.16 - 9.60) / 2 = 1295.12 um wide. Inside
the released partition margins of 4.80 um that gives 2,678 whole sites, a core 1285.44 um
wide. The released core of 1,685,654 um2 then needs 346.9 rows. The core takes 347 rows
(1311.66 um), and with one row of margin at the north and the south the partition is
1319.22 um tall. Its core has 1,686,060 um2, about 400 um2 more than released, and its
outline 1,708,443 um2, within the 1,708,800 um2 allowed for the released partition.

Up, the die is 2 x 1319.22 + 37.80 + 415.80 + 7.56 = 3099.60 um. The slot leaves the strip
at most 416.20 um, or 110 whole rows (415.80 um), and a strip of 111 rows would make the
die 3103.38 um tall. The released strip of 88 rows (332.64 um) would fit, but it cannot
hold the beam buffers. The strip east of the spine is 1295.04 um long, too short for the
two 702.83 um buffers side by side, and stacked they take 2 x 136.97 = 273.94 um of its
height. That leaves 58.70 um in a strip of 88 rows for the channel between them, its
halos and the way under the lower buffer for the south pins, and 141.86 um in a strip of
110 rows (Design review, G3).

We considered two other arrangements, and neither serves. With an east-west spine between the
two rows of partitions, the four input buses, which come from the south edge, would have
to climb to the hub through the plain channel between the two lower partitions, at most
40 um wide. A spine narrower than 500.16 um cannot hold the pilot stores, which are
416.64 um wide and are not rotated.

The north row of partitions reaches the north edge of the core. The only plain channel
is again the 37.80 um one between the rows, within the 40 um allowed.

Partition of the derivative
---------------------------

Every macro of the block has its pins on Metal2 along one long edge. None is rotated,
because a macro turned by 90 degrees would have its Metal2 pins reached across the layer's
preferred direction. Over a macro Metal1 to Metal3 are blocked and Metal4 has no free
track, so a channel between two macros that stand one above the other is reached only
through its open ends. The partition's macros are stacked, because a core 1285.44 um
wide holds neither the two alignment buffers side by side (1405.66 um before halos) nor
one buffer beside the delay-phase table (1487.31 um).

=====================  ===========  ======================================  =========
Macro                  Orientation  Place in R0 (um)                        Pins face
=====================  ===========  ======================================  =========
``u_buffer0.u_macro``  R0           (4.80, 1178.47) to (707.63, 1315.44)    south
``u_buffer1.u_macro``  MX           (4.80, 943.23) to (707.63, 1080.20)     north
``u_table.u_macro``    MX           (4.80, 3.78) to (789.28, 122.56)        north
=====================  ===========  ======================================  =========

The two alignment buffers stand against the north edge at the west end, the first with
its pins down and the second under it, flipped so that its pins face up. The channel
between them holds the logic on their pins: the address, data and enable registers of
both ports with the logic just ahead of the pins, the read data registers and the 510 tie
cells on the macros' constant inputs. These take 27,700 um2 with their share of the clock
tree. At a placement density of 0.62 they need about 44,700 um2, which is 17 rows along
the 702.83 um buffers (45,164 um2). With the two 16 um halos and the part of a row left
under the upper buffer, the channel is 98.27 um tall. The rest of the write engines and
read ports, with the staging FIFOs, stays outside near the parser and the datapath. A
first floorplan sized the channel for the whole write engines and read ports, 68 rows
(289 um). The placer then drew a staging FIFO into it, 500 um from the parser, and placed
setup missed by 1.65 ns. The channel is closed at the partition's west edge, so it is left
only eastward, up to 703 um deep.

The delay-phase table stands along the south edge at the west end, flipped so that its
pins face up into the datapath. The datapath runs in the 788.67 um between the table's
halo and the lower buffer's. The 582.61 um east of the alignment buffers, beside the
interface pins, hold no macro, and the ingress, configuration and sum logic sit there
near their ports as released.

The pins are the released ones at the released offsets from the north-east corner, on
every second Metal3 track of the east edge from 5.04 um below the corner down to
338.52 um below it (y 1314.18 to 980.70 um), in the released groups and order. The top
therefore meets each partition's pins at the hub exactly as in the released block. Power
grid and scan chains are those of the released partition.

The routed partition has 46,018 cells and a utilization of 52.31% of the core less macros
(run Z12), over the 52% allowed: the catch-up of an absent dish's delay (section Delay)
added about 9,800 um2, and a core large enough for 52% would pass the outline's bound, so
the miss stands open.

Top of the derivative
---------------------

=============  ==========  ===========  ========================  ===============
Instance       Place       Orientation  Lower-left corner (um)    Interface corner
=============  ==========  ===========  ========================  ===============
``u_dish0``    south-west  R0           (4.80, 419.58)            north-east
``u_dish1``    south-east  MY           (1800.00, 419.58)         north-west
``u_dish2``    north-west  MX           (4.80, 1776.60)           south-east
``u_dish3``    north-east  R180         (1800.00, 1776.60)        south-west
=============  ==========  ===========  ========================  ===============

The partitions stand as released, with all four interface corners at the hub in the
middle of the spine, which runs from x 1299.84 to 1800.00 um.

============================  ==============================  ===========  =======================  =========
Macro                         Place                           Orientation  Lower-left corner (um)   Pins face
============================  ==============================  ===========  =======================  =========
``u_pilot.u_store0.u_macro``  spine, above the north          R0           (1341.60, 2169.72)       south
                              partitions' interface pins
``u_pilot.u_store1.u_macro``  spine, ten rows under the       R0           (1341.60, 2937.06)       south
                              north edge
``u_beam0.u_macro``           east end of the strip, upper    R0           (2391.84, 272.16)        south
``u_beam1.u_macro``           east end of the strip, lower    MX           (2391.84, 34.02)         north
============================  ==============================  ===========  =======================  =========

The pilot stores stand in the spine's north half as released, unrotated with 41.76 um to
spare on each side, the store of set 0 clear above the north partitions' interface pins
and the store of set 1 ten rows under the north edge.

The beam buffers stand one above the other at the east end of the strip, against the
core's east edge. Beam 0's buffer stands with its pins down, at least two rows under the
partition above it on the row grid. Beam 1's buffer is flipped, with its pins up, and
stands 30.24 um (8 rows) above the core's south edge. Of the 141.86 um that the
buffers leave of the strip, the gap under the lower buffer takes 30.24 um and the space
above the upper one 10.45 um. That leaves a channel of 101.17 um between them, 69.17 um
of it between the halos. It holds the packer's write side and the egress's read side, both
on the buffers' pin edges, and the packer's gate stands in its middle beside the write
clocks. The last 75 south pins, the whole ``m_axis_*`` bus, lie on the last 615 um of the
edge, all of it under the buffers. Their wires leave westward through the gap under the
lower buffer to the ``m_axis_*`` registers, which stand west of the buffers.

The top's own logic is drawn to four regions during global placement:

* the AHB-Lite slave and the control logic at the west end of the strip, as released,
* the packer and the egress in the strip east of the spine, around the beam buffers,
  and in the strip under the spine above a band of 100 um along the south edge,
* the input registers with their hold multiplexers in that band under the spine,
* the hub, the LMS engine and the bridge's ``clk_dsp`` side in the spine, from the strip
  up to the lower pilot store, as released.

Beside the stacked buffers the east end of the strip keeps about 300,000 um2 of rows, and
the packer and the egress with its prefetch FIFOs take about 276,000 um2 of cells. Their
region was 97% full there at the first placement. It also takes the strip under the spine
above the band, which brings it to 63%. The band keeps the input registers, from which the four
buses climb the spine to their partitions. Left free, the north partitions' registers
spread up the spine past the lower pilot store, and their buses crossed it twice on
TopMetal1 alone.

The routed top has 50,452 cells of its own, 810,267 um2, 33.3% of the core outside the
partitions and macros (run Z13).

Pins of the derivative
----------------------

+-------------------------------+------------------------------------------------+-----------------------+
| Edge                          | Top ports                                      | Spread                |
+===============================+================================================+=======================+
| south                         | ``s0_axis_*`` to ``s3_axis_*`` striped byte by | 377 pins over 3090.24 |
|                               | byte, then ``m_axis_*`` at the east end, with  | um, 8.20 um apart     |
|                               | ``clk_pkt`` and ``rst_pkt_n`` amid the stripes |                       |
+-------------------------------+------------------------------------------------+-----------------------+
| west, within the strip        | ``clk_dsp``, ``rst_dsp_n``, ``hclk``,          | 118 pins over 415.80  |
|                               | ``hresetn``, ``ahb_*``                         | um, 3.52 um apart     |
+-------------------------------+------------------------------------------------+-----------------------+
| north, over the middle third  | ``scan_en``, ``test_mode``, ``scan_in*``,      | 18 pins over 166.72   |
| of the spine                  | ``scan_out*``                                  | um                    |
+-------------------------------+------------------------------------------------+-----------------------+

The order along each edge is the released one (section Pins), read from the same list. On
the shorter south edge the pins stand 8.20 um apart, against 11.71 um released. The
``clk_pkt`` pin, between bytes 3 and 4, lies at x 1189 um, west of the spine's mouth.
The input buses are gathered along 3.1 mm of edge instead of 4.4 mm and climb 1.32 mm of
spine to the hub instead of 0.87 mm. The longest run from an input register to a
partition pin, dish 3's byte 0 near the west end to its nearest interface pin, is about
3.26 mm, against 3.38 mm released, which met the partition's 4.0 ns ``clk_pkt`` budget.

Clock budgets of the derivative
-------------------------------

The released stage budgets cannot all be met at once. Their upper ends add to
1.95 + 0.4 + 2.55 = 4.90 ns, above the 4.85 ns end of the leaf window, and their lower ends
to 1.6 + 0.3 + 2.2 = 4.10 ns, below its start at 4.2 ns (Design review, G4). The
derivative's trees are built anew, so its budgets are made to add up inside the window.

=======================================================  ==============================
Stage                                                    Budget at the slow corner
=======================================================  ==============================
trunk, west root to each gate's clock pin                1.6 to 2.0 ns, aimed at 1.8 to
                                                         1.95 ns
gate cell                                                0.3 to 0.4 ns
arrival at each partition's ``clk_dsp`` pin              2.1 to 2.35 ns, the four within
                                                         0.15 ns
partition tree, ``clk_dsp`` pin to every flop and macro  2.2 to 2.5 ns
leaf window, every flop and macro pin in the block       4.3 to 4.85 ns
leaf insertion, everywhere                               5.1 ns at most, skew 0.7 ns
                                                         across the block and 0.5 ns
                                                         within a partition
=======================================================  ==============================

The lower ends add to 1.8 + 0.3 + 2.2 = 4.3 ns and the upper ends to
1.95 + 0.4 + 2.5 = 4.85 ns. A partition leaf therefore lands in the window whatever share
each stage takes. The partition tree's budget is 0.3 ns wide, within the 0.5 ns of skew
allowed in a partition. With the four gates within 0.15 ns the dish leaves spread over at
most 0.45 ns, and the whole window is 0.55 ns wide, within the 0.7 ns allowed across the
block.

The trunk is built by the released script. It runs from the root at the ``clk_dsp`` pin
along the strip, 30 um below the south partitions, to the spine, and up the spine to the
hub, with a ``sg13g2_buf_16`` every 400 um, on Metal5 and TopMetal1 at twice the default
width and spacing. Its runs are shorter than released, and three settings differ from the
released ones. The delay cells ahead of the gates aim the gates at 1.76 ns on placement
estimates, below the aimed window, because the routed trunk reaches them later than the
estimate. Each dish gate stands 230 um into the spine from its partition's ``clk_dsp`` pin
and 30 um along the spine away from the hub, and the first load of the LMS and packer
gates stands 230 um from the gate. With the released distances of 210 and 150 um, the
shorter wires of the square block left the gate cells under 0.3 ns. A longer rise along
the spine slows the edge at the partition's pin, and the partition's tree then adds that to
its own delay, so the rise is kept at 30 um.

The partition's tree is built as released, with a chain of buffers at its ``clk_dsp``
root that brings the tree into its budget. The chain aims the port registers at 2.30 ns
when the tree is built, so that the view's latest leaf stays inside 2.5 ns at the 0.25 to
0.30 ns edge that the dish gate's wire gives at the pin, and sign-off's extraction puts the
routed tree about 0.09 ns later than the flow's. The tree builder's skew bound is
0.1 ns, since at 0.2 ns it left the macros' clock pins 0.15 ns ahead of the flops.
Sign-off measured the partition's mean ``clk_dsp`` insertion at 2.372 ns at the slow
corner, with a skew of 0.223 ns (run W13).

The partition's configuration budgets are set as release 1.5 set the released ones, from
the latest arrival at each configuration pin, measured flat at the slow corner on a routed
derivative top with its partitions, plus 0.1 ns of margin.

=============  ========  =================
Input          Released  Square derivative
=============  ========  =================
``cfg_req``    2.963 ns  2.963 ns
``cfg_we``     3.75 ns   3.7 ns
``cfg_addr``   3.4 ns    3.5 ns
``cfg_wdata``  5.05 ns   4.85 ns
=============  ========  =================

The top's repairs after the tree and after routing hold the bus to each partition's
configuration pins within these budgets less 0.2 ns, by path delay bounds that only the
layout reads: the views' arcs at those pins leave the top more time than the budgets, and
left free each routed top moved the latest arrivals by 0.7 to 0.9 ns. The partition keeps
its configuration input buffers beside their pins from the tree on. The block's top does
the same with its own budgets.

The top's tree builds leaves of at most seven sinks, one under the fanout limit, so that
an antenna diode beside a sink leaves the leaf within the limit, and a spare flop on a leaf
that the diodes take past eight loads moves to a leaf with room. The LMS branch is aimed
0.05 ns below the others when the tree is built and held after routing with its latest
leaf 0.18 ns under the window's end on the flow's extraction, which sign-off's reads about
0.145 ns later. For the top's repairs only, ``scan_en`` is bounded at the six regional gates'
``SCE`` pins to half the shift period: sign-off holds ``scan_en`` at 0 in ``func`` and
``atspeed`` and times those pins in ``shift``, and the packer's gate, about 3 mm from the
``scan_en`` pin, otherwise stopped the routed repair before the LMS paths behind it.

The routed top gives these figures at the slow corner, on the flow's extraction
(run Z18):

+-----------------------------------------+----------------+----------------------------------+
| Figure                                  | Budget         | Routed top                       |
+=========================================+================+==================================+
| trunk to the four dish gates            | 1.8 to 1.95 ns | 1.938 to 1.939 ns                |
+-----------------------------------------+----------------+----------------------------------+
| trunk to the LMS gate                   | 1.8 to 1.95 ns | 1.898 ns                         |
+-----------------------------------------+----------------+----------------------------------+
| trunk to the packer gate                | 1.8 to 1.95 ns | 1.910 ns                         |
+-----------------------------------------+----------------+----------------------------------+
| gate cells                              | 0.3 to 0.4 ns  | 0.306 to 0.323 ns                |
+-----------------------------------------+----------------+----------------------------------+
| each partition's ``clk_dsp`` pin        | 2.1 to 2.35 ns | 2.247 to 2.262 ns                |
+-----------------------------------------+----------------+----------------------------------+
| partition tree, from its view at the    | 2.2 to 2.5 ns  | 2.373 to 2.468 ns                |
| slew that reaches the pin               |                |                                  |
+-----------------------------------------+----------------+----------------------------------+
| every ``clk_dsp`` leaf of the block     | 4.3 to 4.85 ns | 4.501 to 4.730 ns, skew 0.229 ns |
+-----------------------------------------+----------------+----------------------------------+

The project's trunk report, at sign-off's RC corners, reads the gates at 1.873 to
1.931 ns and the leaves at 4.594 to 4.790 ns with a skew of 0.196 ns (run C12), inside the
window, and the insertion 0.31 ns under the 5.1 ns limit.

At the fast corner the routed trunk reaches the gates at 0.809 to 0.832 ns (run Z18;
0.813 to 0.858 ns in the trunk report), below the 1.6 ns bound, for the cause given in
section Fast corner (Design review, G5), and no sooner than release 2.0's 0.807 ns, which
the routed stage and the trunk report hold. The derivative lists this arrival pending with
that cause and claims E1 at the slow corner only. The block's leaves lie at 1.905 to
2.099 ns there, a skew of 0.194 ns.

The ``clk_pkt`` root and its first branch point
-----------------------------------------------

The derivative's base layers are new, and its top takes the ``clk_pkt`` tree that section
Spare flops and the ``clk_pkt`` tree announced for the next base layers. The root and the
first branch point are placed by script before the tree builder runs:

* a root buffer (``sg13g2_buf_16``) 10 um inside the core, north of the ``clk_pkt`` pin,
* beside it a register tap (``sg13g2_buf_8``), which takes every ``clk_pkt`` sink of the
  top itself (registers, beam buffer clock pins and spare flops),
* from the root a spine branch, east along the foot of the strip to a line 40 um east of
  the spine's middle, beside the ``clk_dsp`` trunk, and up the spine to a hub buffer
  level with the middle of the four partitions' ``clk_pkt`` pins, with a buffer every
  400 um,
* from the hub buffer, one ``sg13g2_buf_8`` 12 um outside each partition's ``clk_pkt``
  pin, which drives that pin alone.

The spine branch is routed on Metal5 and TopMetal1 at twice the default width and
spacing, like the ``clk_dsp`` trunk, and its cells and nets are kept from repair. The tree
builder works below the register tap alone. The two branches are then balanced after the
tree is built, after legalization, and again on extracted wires after detailed routing.
The aim is the partitions' mean ``clk_pkt`` leaf, each partition counted at its pin's
arrival plus the middle of its view's clock tree path. Where the top's registers are more
than 0.06 ns ahead of it, delay cells are added at the register tap. Where they are more
than 0.06 ns behind, the cells go ahead of the hub buffer. Each stage report gives the
partition pins, their leaves and the top's sinks at both corners. On the routed top the
top's sinks lie at a mean of 2.391 ns against the partitions' mean leaf of 2.402 ns at the
slow corner, and at 1.032 against 1.008 ns at the fast corner (run Z13).

The partition's own ``clk_pkt`` port registers are aimed at its tree's mean arrival,
about 1.37 ns at the tree step, since sign-off found them 0.276 ns ahead of the mean at the
released aim on the partition's first routed layout. Sign-off's port skew is now 0.156 ns
(run W13).

Spare cells of the derivative
-----------------------------

Both levels are ready for metal-only changes as release 1.5's are, with clusters on the
staggered grid within 200 um of every standard cell, spare flops on clock leaves and
chains, the ``REVISION`` ties with the metal field at 0 and the top's ``clk_pkt`` chains
within 1% of each other. A grid alone cannot serve a deep macro channel, since a cell in
it reaches a cluster outside only through the channel's mouth. A cell at the closed end of
the channel between the alignment buffers is about 340 um from the nearest grid cluster,
and a spare net routed to it runs out through the mouth and back, about 1.5 mm (Design
review, G2). Each macro channel therefore holds clusters of its own, at least one every
200 um along its depth.

In the partition every gap between two macros that overlap across, with no macro between
them, counts as a channel. These are the 98.27 um between the alignment buffers and the
820.67 um between the lower buffer and the table. Clusters stand inside each at most
200 um apart along its depth and within 100 um of either end, and more are added until
every row point of the channel lies within 185 um of a cluster inside it. The partition
has 44 clusters, 5 of them in the channel between the alignment buffers (run Z3).

In the top the channel between the beam buffers, 703 um deep and open to the west, holds
four clusters 176 um apart along its depth, the first 88 um from its mouth. They are laid
out like the grid's clusters, and each spare flop takes the clock of the functional flop
nearest to it. They are fixed where they are placed, because legalization pushed them out
through the mouth. With 71 clusters from the grid and 3 added for rows out of its reach,
the top has 78 (run Z4). Its three ``clk_pkt`` chains hold 4,823, 4,823 and 4,822 flops
(run Z4).

The spare check measures each cell's reach to the nearest cluster along paths that cross
no macro or partition, halos included, where release 1.5 measured the Manhattan distance.
``make check-spares-sq`` runs it on both levels through the final database, and CI runs it
on the placed partition (``make check-spares-dish-sq-placed``). Its failing case,
``make check-spares-behind-macro-fails``, removes the clusters of one macro channel from a
copy of the placed partition, and passes only when the check then names a cell that is out
of reach around the macros but within 200 um by the Manhattan distance.

Metal-only change of the timebase
=================================

Release 1.6 changed when the timebase ends a second, as a metal-only change of the top on
release 1.5's base layers. The second ends at a count of 67,499,999 or more, where release
1.5 ended it only at 67,499,999 (Interface specification, section Time), and the metal
field of ``REVISION`` became 1. The partition was not touched, and release 1.6 carried
release 1.5's partition layout and views.

The sources carry this change since release 1.8, and both levels are laid out from them.
The change's patch, ``eco/timebase/lychee_dbf.patch``, its layout script,
``eco/timebase/lychee_dbf.tcl``, its sign-off configuration and its checks stay in the tree
outside the build and CI, and they run at commit 9ff3cfa. The rest of this section is the
record of release 1.6 at that commit.

At that commit the frozen design stayed as release 1.5 left it, so ``make`` rebuilt both
levels of release 1.5. ``make`` applied the patch, which changed the RTL, the reference
model and its tests, the bench's case generator and its packet checker, to a copy of the
sources in ``build/eco/source``, the project root of the change's own sign-off.
``eco/eco.tcl`` ran the layout script on a copy of the top's routed database.

The register
------------

In the patched copy, ``top_control`` gained one register, ``count_end``, reset to 0 with the
rest of the timebase. It takes ``next_count >= LAST_COUNT`` in every ``clk_dsp`` cycle, and
the even cycle's select of the next seconds and count reads it where release 1.5 read
``count == LAST_COUNT``. ``next_count`` changes only at the end of the even cycle, and
``count`` takes it at the end of the odd one, when ``count_end`` takes its compare. So
``count_end`` holds count >= 67,499,999 whenever the even cycle reads it. The paths into
and out of ``count_end`` are ordinary one-cycle paths, with no timing exception. ``METAL_REVISION`` became 1.

The layout of release 1.6 built the same register from a spare flop, and sign-off's
equivalence check matched that flop to ``count_end`` with the same clock, reset and next
state.

The select net
--------------

A metal-only change can move the loads of the release 1.5 compare only if synthesis left
it as one net (Design review, N4). The script finds that net by query. It takes the fan-in
cones of the 64 ``next_seconds`` and ``next_count`` flops, keeps the nets that depend on
the 32 ``count`` flops alone, and takes the one that reaches the most of the 64 flops. It
stops if there is none, or more than one with that reach.

In release 1.5's synthesized netlist and in its routed netlist that net is ``_07432_``,
driven by ``_36725_`` (``sg13g2_and3_2``), the equality count == 67,499,999 as an AND of
three terms of 11, 16 and 5 count bits. It reaches 63 of the 64 flops. Its loads in the
routed netlist:

==================  =========  =====================================
Pin                 Cell       Function
==================  =========  =====================================
``_36867_/A``       and3       carry of the seconds' incrementer
``_36861_/A2``      o21ai      seconds bit 0
``_36860_/A``       nand2      seconds bits 0 and 1
``remap18970/A``    nor2       select of the next count
==================  =========  =====================================

``next_count[0]`` does not read it. At 67,499,999, an odd count, the wrap and the increment
both give bit 0 = 0, so synthesis left the select out of that bit. Above 67,499,999 an even
count increments to bit 0 = 1 where the wrap needs 0, so bit 0 needs a gate of its own. A
spare ``nor2`` of ``count[0]`` and the new select drove the one pin of ``next_count[0]``'s
cone that takes the inverted ``count[0]`` (``_36705_/A1``, an ``a22oi``). The script finds
that pin by query and stops unless there is exactly one.

The compare
-----------

With K = 0x0405F7DF (67,499,999), count >= K is::

  |count[31:27]
  | count[26] & |count[25:19]
  | count[26] & count[18] & (count[17]
      | &count[16:12] & (count[11]
      | &count[10:6] & (count[5] | &count[4:0])))

The script builds it from spare gates in groups: each wide term in the cluster beside
its count bits, and the serial core in the cluster beside the select's loads, with
``a21oi`` and ``o21ai`` pairs where they save a level and the cluster's ``buf_4`` on the
select. It can build the compare in two forms:

==========  =================================================  ================================
Form        Compare                                            Cells
==========  =================================================  ================================
direct      on ``count``, in the cycle that reads the select;  25 gates, ``buf_4``, the bit 0
            the synthesized equality is reused (count >= K is  gate, in four clusters
            the equality or count > K), so ``count[4:0]``
            drops out
registered  on ``next_count``, into a spare flop on ungated    29 gates, the flop, ``buf_4``,
            ``clk_dsp``, the ``count_end`` register above      the bit 0 gate, in five clusters
==========  =================================================  ================================

A metal-only change can neither resize a cell nor add a buffer, so the direct form was timed
first, as a trial on the rebuilt base, with every path from ``count`` (Design review, N2).
It missed setup at the slow corner by 0.794 ns, on ``count[10]`` to ``next_seconds[29]``,
where the base has +0.922 ns on the same kind of path (run X4). A first allocation of the
spares had given -0.864 ns. The select feeds the seconds' incrementer, a ripple carry of 21
stages that takes 4.1 ns of the cycle, and the compare from spares gave the select 2.7 ns
after ``count``, where the synthesized equality gave it after 1.2 ns. At the fast corner the
trial had +3.896 ns of setup and +0.237 ns of hold.

Release 1.6 therefore used the registered form. The compare got the cycle from
``next_count`` to the flop, and the incrementer started from the flop's output. The ECO
script's path report of the registered form's layout (run X5):

+----------------------------------------------+----------------------+----------------------+
| Path                                         | Base                 | Registered form      |
+==============================================+======================+======================+
| from ``count``, setup at slow                | +0.922 ns            | +1.042 ns            |
+----------------------------------------------+----------------------+----------------------+
| ``next_count`` to ``spare_17_flop``, setup   | none                 | +2.426 ns            |
| at slow                                      |                      |                      |
+----------------------------------------------+----------------------+----------------------+
| ``spare_17_flop`` to ``next_seconds[29]``,   | none                 | +2.015 ns            |
| setup at slow                                |                      |                      |
+----------------------------------------------+----------------------+----------------------+
| from ``count``, hold at fast                 | +0.192 ns            | +0.193 ns            |
+----------------------------------------------+----------------------+----------------------+
| from ``next_count``, hold at fast            | +0.197 ns            | +0.223 ns            |
+----------------------------------------------+----------------------+----------------------+
| from the select, hold at fast                | none                 | +0.391 ns            |
+----------------------------------------------+----------------------+----------------------+

Spares used
-----------

The registered form used 32 cells in five clusters of the top and the revision tie
``spare_revision_0``. Some gates stand in for others. An ``a21oi`` or ``o21ai`` with one
input tied serves as a ``nand2`` or ``nor2``, and a ``mux2`` as an ``and2`` or ``or2``.

=====================  =====  ======================================================
Cluster                Cells  Kinds
=====================  =====  ======================================================
``spare_0``            8      ``nand2`` x2, ``nor2`` x2, ``a21oi``, ``o21ai``,
                              ``and2``, ``mux2``
``spare_1``            6      ``nand2`` x2, ``nor2`` x2, ``a21oi``, ``o21ai``
``spare_17``           13     ``nand2`` x2, ``nor2`` x2, ``a21oi``, ``o21ai``,
                              ``inv`` x2, ``or2``, ``and2``, ``mux2``, the flop,
                              ``buf_4``
``spare_25``           3      ``a21oi``, ``o21ai``, ``nor2``
``spare_26``           2      ``nor2``, ``nand2``
``spare_revision_0``   1      tie-high, which now drives bit 0 of the metal field
=====================  =====  ======================================================

That left 1,029 of the top's 1,062 spare cells (the clusters' own ties not counted) and
61 of its 62 spare flops. ``spare_17_flop`` stayed on its scan chain. The partition's 35
clusters were not touched. The longest nets of the change were the select,
``eco_second_end``, at 477 um with 6 pins, and compare nets of up to 382 um.

No antenna diode was needed (Design review, N3). The router repairs antenna violations
with layer jumpers, which are metal only, and left none. The script stops on any violation
that remains after the router. Joining a cluster's diode to such a net is not written,
since no net needed one.

Masks
-----

``make eco-masks`` compared the GDS of the change with that of the base, layer by layer,
and named the nets whose wiring differs. Nine masks changed:

==================  ================================================================
Layers              Change
==================  ================================================================
Metal1              pads of the Via1 placements only (88 added, 58 removed)
Via1 to Metal4      the change's wiring and the touched nets routed again
Via4, Metal5        wires removed only: 7 Metal5 shapes and 6 Via4 placements of
                    ``_07432_`` (the old select, which lost its loads), ``_03883_``
                    (the inverted ``count[0]``, which lost one load) and
                    ``u_control.count[0]`` (which gained the bit 0 gate)
==================  ================================================================

TopMetal1, TopMetal2 and every front-end layer were unchanged. The router routes each
touched net again as a whole, so a net that only gains or loses a pin changes every layer
it used. The wiring of 79 nets differed. Via4 and Metal5 changed only for that reason.
Keeping the untouched wires of those three nets would save two masks, which was not
tried.

Base comparison
---------------

The change could only start from a base that equals release 1.5's (Design review, N1).
The GDS writer stamps the time into its headers, so two builds of the same geometry differ
byte for byte, and the base was compared by content. ``scripts/base_layers.py`` digests the
DEF text without comment and stamp lines, whole and by section, and the GDS with one digest
per layer and datatype over every cell's shapes, plus one of the hierarchy. The reference,
``eco/timebase/base_1.5.digest``, was taken from the build of run W7 and holds 94 items for
both levels.

``make check-base`` digested the rebuilt final DEF and GDS of both levels and compared them
with the reference. The copy of the base that the change started from was made only after
it passed. On the rebuild used for the change it found all 94 items equal. The DEF files were
the same byte for byte, and the GDS files differed in their bytes but not in their shapes.
``make check-base-fails`` showed that the comparison can fail. A top GDS with one Metal2
box moved by 5 nm failed on layer 10/0, and a partition DEF with one routing coordinate
changed failed on its NETS section.

Sign-off of the change
----------------------

The change has its own sign-off configuration, ``eco/timebase/lychee_dbf.toml``, with the
top's limits, modes, constraints and crossings. It reads the synthesis of the patched RTL,
the change's DEF and GDS, and the partition as release 1.5 built it. Its ``[frozen]`` table
starts from the rebuilt base's DEF and keeps ``base_layers``, ports, pins, pin order and
outline, and its goals allow no cell removed, resized or moved.

+------------------------------------+-----------------------------+---------------+
| Figure of the ``frozen`` check     | Run X7                      | Run W8        |
+====================================+=============================+===============+
| ``base_layers``, ports, pins, pin  | 0 changes each              | 0 changes     |
| order, outline                     |                             | each          |
+------------------------------------+-----------------------------+---------------+
| cells removed, resized, moved      | 0 each                      | 0 each        |
+------------------------------------+-----------------------------+---------------+
| cells added                        | 1                           | 1             |
+------------------------------------+-----------------------------+---------------+
| nets rerouted                      | 79                          | 79            |
+------------------------------------+-----------------------------+---------------+

The cell counted as added is ``spare_revision_0``. The frozen figures count the cells of
the written netlist, and in the base netlist the unconnected spare revision ties are
written with an empty port list (``sg13g2_tiehi spare_revision_0 ();``). Once the change
connects the tie, the figure counts it as added, while ``base_layers`` finds the same cells
in the same places and the ECO script's own comparison of the cell lists finds none added,
removed, resized or moved. ``make eco-frozen-probe`` showed it on a copy of the changed DEF
with ``spare_revision_1`` also joined to a net of its own, which gave 2 cells added. The same
cause explains the 1 cell added of release 1.5's trial change (Runs, Trial metal-only
change). The figure counts the netlist correctly, so no goal is set on it and no pending
row is kept.

The change's verdict under ``--release`` in run W8 is SIGNOFF PASS, 31 checks passed and
lock, rebuilt and faults not applicable, with setup +0.178 ns at slow and hold +0.091 ns at
fast, as release 1.5's top.

The change's run read its lock check as not applicable, since from the patched copy's root
sign-off found no locked reference to compare the copied limits with. The top's own run in
the same ``make signoff`` compared them. The change's ``levels`` and LVS checks read the
partition's whole sign-off run of the same ``make signoff``, copied into the patched
copy.

Verification
------------

The top bench of the patched copy checked the new behavior in its ``seconds`` run, since
the bench already had sign-off's maximum of twelve runs. With all four dishes streaming,
the run loaded counts of 67,499,998, 67,499,999, 67,500,000, 0x7FFFFFFF and 0xFFFFFFFF.
After each load it checked T, the count against T less the loaded T, ``TIME_SEC``,
``TIME_COUNT``, ``REVISION`` and several output packets with their exact timestamps and
payloads. The packet checker took a packet's sample time from the expected record that it
matched, since after a bad load the timestamp no longer gives T. The run took 493 us of
simulated time (399 us before), and all twelve runs took 9.0 s (8.8 s before).

On release 1.5's RTL the ``writes``, ``seconds`` and ``resets_all`` runs failed, first on
``REVISION`` and then, at the load of 67,500,000, on the count, ``TIME_SEC`` and the
packets' timestamps. A copy with only ``REVISION`` wrong failed those three runs on
``REVISION``, and a copy with only the compare left as an equality failed ``seconds`` on
the count, ``TIME_SEC`` and the timestamps. On the patched RTL all twelve passed (run B7),
with coverage of 97.645% of lines and 97.202% of branches and mutants 26 of 30 and 18 of 20
in control logic, the survivors being release 1.5's. No mutant of the draw fell in
``top_control``. The reference model took any 32-bit count, and its tests covered the five
loads. The bench never loaded a count at the first sample time of a packet, so the one
packet that carries the loaded count of 67,500,000 or more (Interface specification,
section Time) was not exercised.

The project's own checks on the changed top (``make eco-own-checks``, run C4) gave flat
timing, the trunk report and the enables within 2 ps of release 1.5's figures, with the
trunk's fast-corner gate window still missed as since release 1.0. The clock slew check
passed, all eight scan chains shifted with their release 1.5 lengths, and the four-state
reset check on the patched RTL and the spare check with the change's list of spares in use
passed.

Make targets
------------

At commit 9ff3cfa the Makefile had these targets for the change. The present Makefile has
none of them.

=========================  ==========================================================
Target                     Does
=========================  ==========================================================
``eco-source``             the copy of the sources with the patch applied, and the
                           bench's case files generated again by the patched generator
``eco-synth``              synthesis of the patched RTL
``check-base``             the base comparison against release 1.5
``check-base-fails``       the base comparison on two altered copies, which must fail
``eco-timing-trial``       the direct form, timed on the rebuilt base
``eco-layout``             the registered form on the base copy, then the final report
                           and GDS
``eco-masks``              the masks that differ from the base, with their nets
``eco-signoff``            the change's sign-off under ``--release``
``eco-own-checks``         the project's own checks on the changed top
``eco-frozen-probe``       the probe of the frozen figures above
``eco-quick``              the change's lock, design and bench checks, in CI
=========================  ==========================================================

At that commit ``make signoff`` ran both levels, then the change's sign-off, its own checks,
``check-base-fails`` and the probe, and passed only if all of them passed. ``make handoff``
took the changed top.

Ports and registers
===================

The ports by interface are summarized below. Every port with its width, direction and
rules is in the Interface specification, sections Top ports and Partition ports.

=========  ==============================================  ===========  =================
Level      Prefix or name                                  Clock        Meaning
=========  ==============================================  ===========  =================
top        ``s0_axis_`` to ``s3_axis_``                    ``clk_pkt``  dish input buses
top        ``m_axis_``                                     ``clk_pkt``  beam output bus
top        ``ahb_``                                        ``hclk``     configuration
both       ``clk_dsp``, ``clk_pkt``, ``rst_dsp_n``,        none         clocks and resets
           ``rst_pkt_n`` (top also ``hclk``, ``hresetn``)
both       ``scan_en``, ``test_mode``, ``scan_in``,        none         test
           ``scan_out``
partition  ``in_``                                         ``clk_pkt``  qualified beats
partition  ``time_``                                       ``clk_dsp``  timebase
partition  ``cfg_``                                        ``clk_dsp``  configuration
partition  ``ctl_present``, ``ctl_idle``                   ``clk_dsp``  bring-up
partition  ``wt_``                                         ``clk_dsp``  weight bus
partition  ``sum_``                                        ``clk_dsp``  partial sums
partition  ``tap_``                                        ``clk_dsp``  FIR output
=========  ==============================================  ===========  =================

================  ======================================================
AHB byte address  Contents
================  ======================================================
0x0000 to 0x005C  identity, control, status, time, pilot schedule, swap,
                  output headers and packet counters
0x0100 to 0x013C  sixteen master weights
0x0800 to 0x0FFC  pilot stores, set 0 then set 1
0x1000 to 0x4FFF  one 4 KiB window per dish with its delay-phase table,
                  delay and counters
================  ======================================================

Fields, reset values and access types are in the Interface specification, section
Registers.
