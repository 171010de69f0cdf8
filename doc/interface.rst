=====================================
LYCHEE-DBF interface specification
=====================================

LYCHEE-DBF takes four dishes' DIFI packet streams on four 64-bit AXI4-Stream inputs and
sends two beams as DIFI packets on one 64-bit AXI4-Stream output. It is configured over
AHB-Lite on the fabric clock. The dish partition ``dbf_dish`` is hardened on its own, so
its ports are specified here as well. The arithmetic that the outputs must match, the
pipeline offsets and the derivations of the figures below are in the Specification.

Top ports
=========

``D`` is 0 to 3. Inputs of the packet ports are sampled and outputs driven on the rising
edge of ``clk_pkt``, and the AHB-Lite ports on ``hclk``.

==================  ===  =====  ===========  ========================================
Port                Dir  Width  Clock        Meaning
==================  ===  =====  ===========  ========================================
``clk_dsp``         in   1                   core clock, 135 MHz
``rst_dsp_n``       in   1      async        core reset, active low
``clk_pkt``         in   1                   packet clock, 125 MHz, from the neighbor
``rst_pkt_n``       in   1      async        packet-side reset, active low
``hclk``            in   1                   fabric clock, 100 MHz
``hresetn``         in   1      ``hclk``     AHB-Lite reset, active low
``sD_axis_tdata``   in   64     ``clk_pkt``  dish D input data
``sD_axis_tkeep``   in   8      ``clk_pkt``  byte enables
``sD_axis_tlast``   in   1      ``clk_pkt``  last beat of a packet
``sD_axis_tvalid``  in   1      ``clk_pkt``  beat valid
``sD_axis_tready``  out  1      ``clk_pkt``  ready, driven from a register
``m_axis_tdata``    out  64     ``clk_pkt``  beam output data
``m_axis_tkeep``    out  8      ``clk_pkt``  byte enables
``m_axis_tlast``    out  1      ``clk_pkt``  last beat of a packet
``m_axis_tvalid``   out  1      ``clk_pkt``  beat valid
``m_axis_tready``   in   1      ``clk_pkt``  ready from the neighbor
``ahb_hsel``        in   1      ``hclk``     slave select
``ahb_haddr``       in   32     ``hclk``     address, bits 14 to 0 decoded
``ahb_htrans``      in   2      ``hclk``     transfer type
``ahb_hwrite``      in   1      ``hclk``     write
``ahb_hsize``       in   3      ``hclk``     size, only 2 (word) accepted
``ahb_hburst``      in   3      ``hclk``     ignored
``ahb_hprot``       in   4      ``hclk``     ignored
``ahb_hmastlock``   in   1      ``hclk``     ignored
``ahb_hwdata``      in   32     ``hclk``     write data
``ahb_hready``      in   1      ``hclk``     previous transfer complete
``ahb_hreadyout``   out  1      ``hclk``     this slave ready
``ahb_hrdata``      out  32     ``hclk``     read data
``ahb_hresp``       out  1      ``hclk``     1 for ERROR
``scan_en``         in   1                   scan shift enable, 0 in ``func``
``test_mode``       in   1                   reset synchronizer bypass, 0 in ``func``
``scan_in``         in   8                   scan chain inputs
``scan_out``        out  8                   scan chain outputs
==================  ===  =====  ===========  ========================================

Dish input buses
================

Each ``sD_axis`` bus follows AXI4-Stream. A beat is transferred in a cycle in which
``tvalid`` and ``tready`` are both 1. ``tdata``, ``tkeep`` and ``tlast`` must be stable
while ``tvalid`` is 1 and ``tready`` is 0, and ``tvalid`` may be 0 between any two beats.
``tready`` is driven from a register, and every beat offered while it is 1 is taken.

While ``rst_pkt_n`` is asserted, and until the packet side has released, every
``tready`` is 0.

The neighbor must:

* send complete DIFI packets in the format of the section DIFI packets,
* alternate polarizations packet by packet on each bus, because the full rate of 135 Msps
  per dish is sustained only then (two packets of one polarization in a row are taken
  without loss but with back-pressure, and counted in ``COUNT_ORDER``),
* continue each stream's sample index from packet to packet, so that each packet's first
  index is the previous packet's first index plus 128, because a break makes that
  polarization's buffer restart and its reads stay invalid until it has refilled,
* send in real time, one packet per polarization per 128 sample times on average, with
  the arrival lag of the packets and the dish delays in the range given in the
  Specification, section Read window.

A dish that is not present drains its bus at full rate and counts each packet in
``COUNT_DISCARD``.

Beam output bus
===============

``m_axis`` follows AXI4-Stream. The block sends the packet of beam 0 for sample times
128n to 128n + 127 before the packet of beam 1 for the same n, and starts a packet only
when all 128 of its samples are in the beam buffer. ``m_axis_tvalid`` may be 0 between
beats of one packet, because after its prefetch is spent a packet continues at the
buffer's read rate of one sample per cycle. A packet holds the bus for 109 cycles, so the
two packets of one 128-sample period take 218 of its 237 ``clk_pkt`` cycles.

The neighbor may hold ``m_axis_tready`` at 0 for up to 16 cycles in any 237 consecutive
``clk_pkt`` cycles, in one burst or spread out, without any packet being lost. The design
was measured to tolerate 18 cycles in one burst per period, at phases spread over the
whole period with 12 seeds, which leaves 2 cycles of margin, and no packet was lost with random bursts of up to 20 low
cycles in any 237 (Integration notes, section Figures). Beyond that the output can fall
behind, and a packet whose buffer space is still occupied when its
first sample is due is dropped whole. It is counted in ``PACK_DROP0`` or ``PACK_DROP1``,
its packet count is used up, so the gap shows in the next packet header, and no partial
packet ever appears on the bus.

While ``rst_pkt_n`` is asserted, ``m_axis_tvalid`` is 0. A packet that was on the bus when
``rst_pkt_n`` was asserted ends there without ``tlast``, and the neighbor is expected to be
reset with it.

DIFI packets
============

A packet is 135 words of 32 bits, sent as 68 beats. Word 2n is in ``tdata[31:0]`` and word
2n + 1 in ``tdata[63:32]`` of beat n. Beats 0 to 66 have ``tkeep`` = 0xFF. Beat 67 carries
word 134 in ``tdata[31:0]`` with ``tkeep`` = 0x0F and ``tlast`` = 1.

=====  ========  ==========================================================
Word   Bits      Content
=====  ========  ==========================================================
0      31 to 28  packet type, 0x1
0      27        C (class ID present), 1
0      26 to 24  0
0      23 to 22  TSI, 0b01
0      21 to 20  TSF, 0b01 (sample count)
0      19 to 16  packet count
0      15 to 0   packet size in words, 135
1      31 to 0   stream ID, bit 0 is the polarization on input
2      31 to 24  0
2      23 to 0   OUI
3      31 to 16  information class, 0x0000
3      15 to 0   packet class, 0x0002
4      31 to 0   integer seconds
5      31 to 0   fractional timestamp, upper word, 0
6      31 to 0   fractional timestamp, lower word, samples since the second
7-134  31 to 0   samples 0 to 127, {I[15:0], Q[15:0]}
=====  ========  ==========================================================

Input acceptance
----------------

A packet is accepted when type is 0x1, C is 1, TSF is 0b01, the size is 135, the packet
class is 0x0002, word 5 is 0, word 6 is below 67,500,000, ``tlast`` is 1 on beat 67 and on
no other beat, and ``tkeep`` is 0xFF on beats 0 to 66 and 0x0F on beat 67. TSI, the
stream ID apart from bit 0, the OUI, the information class and the packet count are not
checked. A packet that fails is dropped whole and counted in ``COUNT_BAD``. A packet whose
first beat arrives while the dish is absent is drained and counted in ``COUNT_DISCARD``.

A fault in beats 0 to 3 drops the packet before any of its samples is written. A framing
fault found later (``tlast`` early, ``tlast`` missing on beat 67, or another ``tkeep``)
drops the packet too, but its samples before that beat have been written. The write engine
then sends its write index again as a descriptor, which ends the run, so from the moment
that descriptor is seen no sample of the partial packet is read. The next packet starts a
new run, and the samples before it are read again only once the buffer is mature (section
Read validity). At the lower end of the read window a sample is read a few sample times
after it is written, so samples of the partial packet may have been read before the fault
was found. The beam samples that read a packet dropped this way, or the packet before it
on the same polarization, are therefore not specified.

``ctl_present`` cuts packets as follows. When ``ctl_present`` falls, the packet side drops
the packet in progress at once and counts it in ``COUNT_DISCARD``. While the dish stays
absent, the rest of that packet is drained up to its ``tlast`` and is not counted again.
If ``ctl_present`` rises before that ``tlast``, the packet side takes the next beat as the
first beat of a packet, so a continuation of the dropped packet fails the header checks,
is drained up to its ``tlast`` and is counted in ``COUNT_BAD``. A packet whose first beat
arrived while the dish was absent is drained up to its ``tlast`` even if ``ctl_present``
rises meanwhile, and is counted in ``COUNT_DISCARD``. Absent and present mean here the
value of ``ctl_present`` as the packet side sees it. The core side registers
``ctl_present`` on ``clk_dsp``, and the packet side takes that register through a
two-stage synchronizer on ``clk_pkt`` (Specification, section Crossings and resets). A
rise sampled at a ``clk_dsp`` edge E therefore applies to every beat taken at the first
``clk_pkt`` edge after E or later, provided the receive FIFO is empty at that edge. When
that ``clk_pkt`` edge lies within the synchronizer's capture window of E, the rise may
apply only from one edge later.

Payload word j of an accepted packet (j = 0 to 127) has the sample index

  (seconds x 67,500,000 + count + j) mod 2^32,

where seconds is word 4 and count is word 6. The index, not the timestamp, places the
sample in the alignment buffer.

Output packets
--------------

Beam b sends packets with stream ID ``BEAMb_ID``, the OUI from ``CLASS_OUI``, TSI 0b01,
TSF 0b01 and a 4-bit packet count of its own that starts at 0 after ``rst_dsp_n`` and
advances for every packet, sent or dropped. A packet carries the ``BEAMb_ID`` and
``CLASS_OUI`` in force at some time between the write of its last sample and its first
beat. Words 4 and 6 are the seconds and count of the packet's first sample time, and
word 5 is 0. A packet holds y(b, T) for T = 128n to 128n + 127. On beat 67,
``tdata[63:32]`` is 0.

AHB-Lite
========

A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1 (NONSEQ or SEQ). IDLE and BUSY transfers, and cycles with
``ahb_hsel`` = 0, get a zero-wait OKAY. Bursts are taken beat by beat, each beat as a
single access. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are ignored. Write
data is taken from ``ahb_hwdata`` in the first cycle of the data phase.

While the slave is idle, it captures the address and direction in every cycle with
``ahb_hsel`` = 1 and a NONSEQ or SEQ transfer, without waiting for ``ahb_hready``.
AHB-Lite holds the address phase until ``ahb_hready`` is 1, so the value captured in the
cycle in which the transfer is taken is that transfer's own.

The block decodes ``ahb_haddr[14:0]``, a window of 32 KiB, and ignores the upper bits, so
the fabric must select it with ``ahb_hsel``. A transfer gets an ERROR response without
reaching any register when

* ``ahb_hsize`` is not 2,
* ``ahb_haddr[1:0]`` is not 0,
* the address is not in the register map (0x002C, 0x0038, 0x003C, 0x004C, 0x0060 to
  0x00FC, 0x0140 to 0x07FC and 0x5000 to 0x7FFC, in bits 14 to 0).

An ERROR response takes two cycles as AHB-Lite requires, first ``ahb_hreadyout`` = 0
with ``ahb_hresp`` = 1 and then ``ahb_hreadyout`` = 1 with ``ahb_hresp`` = 1. The master may
cancel the following transfer after the first cycle.

Every other transfer crosses into ``clk_dsp``, one at a time, and ``ahb_hreadyout`` is 0
from the first cycle of its data phase until it completes. A plain register access takes
about 10 to 14 wait states. It takes longer when it waits for the LMS engine, for an odd
cycle at a partition, for a gate to open, for an absent dish to bring its delay forward
after its clock has stopped (section Configuration port), or for a counter snapshot. A
read of a dish's packet-side counter waits for a snapshot taken after the request reached
the partition, and takes about 17 to 23 wait states. In ``func`` with all clocks running
and no reset asserted, every transfer completes within 64 ``hclk`` cycles. The testbench
must accept any number of wait states up to that bound.

A transfer to a mapped address also ends with ERROR, and changes nothing, when

* it writes a weight or a pilot entry while ``CTRL.pilot_enable`` is 1,
* the ``clk_dsp`` side is reset while it is in flight, or is seen in reset when it is
  taken,
* it reads a packet-side counter while the packet side is seen in reset, while the packet
  side is reset during the read, or within about 7 ``clk_dsp`` cycles after the core
  side has seen the packet side's reset end.

The packet-side counters are each dish's ``COUNT_GOOD``, ``COUNT_BAD``, ``COUNT_ORDER``,
``COUNT_DISCARD`` and ``COUNT_RESYNC`` (dish offsets 0x810, 0x814, 0x818, 0x81C and 0x824)
and ``PACK_SENT0`` and ``PACK_SENT1``. Memory contents are not reset, so a delay-phase
row or pilot entry whose write reached its macro before a ``clk_dsp`` reset stays written,
although the transfer ends with ERROR.

Writes to read-only registers and to unused dish offsets are ignored with OKAY. Reads of
write-only registers and of unused dish offsets return 0 with OKAY. ``ahb_hrdata`` is 0
except in the last cycle of a read that ends with OKAY, the cycle in which
``ahb_hreadyout`` returns to 1.

Registers
=========

Addresses are byte addresses. Every register is 32 bits wide, and bits not listed read 0
and ignore writes. The 16-bit counters wrap.
Reset values are those after ``rst_dsp_n``, which clears every register that holds state
in ``clk_dsp``. The packet-side counters are cleared by ``rst_pkt_n``. ``hresetn`` clears
no register. Memory contents (pilot stores and delay-phase tables) are not cleared by any
reset and are undefined until written.

Register map
------------

+------------------+------------------+--------+------------+-------------------------------------------+
| Address          | Name             | Access | Reset      | Contents                                  |
+==================+==================+========+============+===========================================+
| 0x0000           | ``ID``           | RO     | 0x4C594348 | block identity                            |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0004           | ``CTRL``         | RW     | 0          | see below                                 |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0008           | ``STATUS``       | RO     | 0          | see below                                 |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x000C           | ``REVISION``     | RO     | 0x00000400 | base-layer and metal revision, see below  |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0010           | ``TIME_SEC``     | RW     | 0          | seconds for the next load, reads the      |
|                  |                  |        |            | current seconds                           |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0014           | ``TIME_COUNT``   | RW     | 0          | count for the next load, below            |
|                  |                  |        |            | 67,500,000, reads the current count       |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0018           | ``TIME_LOAD``    | WO     | none       | a 1 in bit 0 loads the time at the next   |
|                  |                  |        |            | sample time                               |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x001C           | ``TIME_SAMPLE``  | RO     | 0          | current sample time T                     |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0020           | ``PILOT_START``  | RW     | 0          | first window start S                      |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0024           | ``PILOT_LENGTH`` | RW     | 0          | window length L in sample times           |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0028           | ``PILOT_PERIOD`` | RW     | 0          | window period P, 0 for one window         |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0030           | ``SWAP_TIME``    | RW     | 0          | a write arms a swap at that sample time,  |
|                  |                  |        |            | a read returns the last written time      |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0034           | ``SWAP_CANCEL``  | WO     | none       | a 1 in bit 0 disarms the swap             |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0040           | ``BEAM0_ID``     | RW     | 0          | output stream ID, beam 0                  |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0044           | ``BEAM1_ID``     | RW     | 0          | output stream ID, beam 1                  |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0048           | ``CLASS_OUI``    | RW     | 0          | output OUI in bits 23 to 0                |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0050           | ``PACK_SENT0``   | RO     | 0          | packets sent, beam 0, bits 15 to 0        |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0054           | ``PACK_SENT1``   | RO     | 0          | packets sent, beam 1                      |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0058           | ``PACK_DROP0``   | RO     | 0          | packets dropped for lack of room, beam 0, |
|                  |                  |        |            | bits 15 to 0                              |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x005C           | ``PACK_DROP1``   | RO     | 0          | same, beam 1                              |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0100 + 4k      | ``WEIGHT[k]``    | RW     | 0          | master weight of slot k = 8c + 2d + p,    |
|                  |                  |        |            | {I[15:0], Q[15:0]}, k = 0 to 15           |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0800 + 4i      | ``PILOT0[i]``    | RW     | undefined  | pilot store of set 0, entry i = 0 to 255, |
|                  |                  |        |            | {I[15:0], Q[15:0]}                        |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x0C00 + 4i      | ``PILOT1[i]``    | RW     | undefined  | pilot store of set 1, {I[15:0], Q[15:0]}  |
+------------------+------------------+--------+------------+-------------------------------------------+
| 0x1000 x (d + 1) | dish d window    |        |            | partition registers, d = 0 to 3, see Dish |
| + offset         |                  |        |            | registers                                 |
+------------------+------------------+--------+------------+-------------------------------------------+

CTRL
----

=======  =================  ===========================================================
Bits     Field              Meaning
=======  =================  ===========================================================
3 to 0   ``dish_enable``    Bit d brings dish d up when it rises and shuts it down when
                            it falls.
4        ``output_enable``  ``output_enable`` is taken for each packet in sample time
                            T0 + 8 of its first sample time T0 (T0 mod 128 = 0), and a
                            write that lands in T0 + 6 or T0 + 7 may or may not count
                            for it. When set, the packer starts with the next packet for
                            which it is taken. When cleared, the packet being written is
                            finished and sent, and no further packet is started.
5        ``pilot_enable``   When set, pilot windows follow the schedule. When cleared,
                            a window ends at the next sample time that the control
                            logic decides, and a running round finishes.
11 to 8  ``mu``             LMS step, 0 to 15, latched by each round at its start.
=======  =================  ===========================================================

STATUS
------

======  ==========================================================================
Bits    Meaning
======  ==========================================================================
3 to 0  present, bit d is the dish's ``ctl_present``
7 to 4  unmasked, bit 4 + d is 1 while the hub adds dish d
8       a pilot window is active
9       the LMS engine is busy, from the second cycle of T0 through the first
        cycle of T0 + 18 for a round that starts at T0
10      the beam-to-set map m
11      a swap is armed or waiting for the engine to be idle
12      the packer is writing a packet, from sample time T0 + 9 of its first
        sample time T0, or samples it has written are still to be read by the
        egress
======  ==========================================================================

REVISION
--------

=======  =================  ===========================================================
Bits     Field              Meaning
=======  =================  ===========================================================
7 to 0   ``metal``          Metal revision, 0 in releases 1.9 and 1.10 (1 in release 1.6).
15 to 8  ``base``           Base-layer revision, 4 in releases 1.9 and 1.10 (3 in release
                            1.8, 1 in releases 1.5 and 1.6).
=======  =================  ===========================================================

The metal field is set in the metal layers, one tie cell per bit, and counts the
metal-only changes made to either level on the same base layers. The base field changes
only with new base layers. ``REVISION`` reads the same after every reset.

Releases 1.9 and 1.10 read 0x00000400, base-layer revision 4 and metal revision 0. The
square derivative of releases 2.1 and 2.2 reads 0x00000300, base-layer revision 3 and
metal revision 0.
Both carry release 1.6's timebase and the behaviour that this document gives. Release 1.8
read 0x00000300 and the derivative's release 2.0 read 0x00000200; they moved an absent
dish's delay by rate x a time load's jump (Specification, section Delay). Release 1.5
reads 0x00000100 and release 1.6 reads 0x00000101; the two differ in how the timebase ends
a second after a load of a count of 67,500,000 or more (section Time).

Time
----

The timebase keeps the seconds, the count since the second and the sample time T. Reset
sets all three to 0. After ``rst_dsp_n``, T is 0 until the fourth or fifth ``clk_dsp``
edge after the release and then advances every two cycles. T and the count advance by one
in every sample time. A count of 67,499,999 (0x0405F7DF) ends the second, so at the next
sample time the seconds advance by one and the count restarts at 0. While every count is
below 67,500,000, T = (seconds x 67,500,000 + count) mod 2^32.

A write of 1 to ``TIME_LOAD`` loads the seconds and count last written to ``TIME_SEC`` and
``TIME_COUNT`` at the next sample time, and T with them. T is formed one bit of the seconds
per cycle after each write of ``TIME_SEC`` or ``TIME_COUNT``, so a ``TIME_LOAD`` write
within 33 ``clk_dsp`` cycles of such a write waits for it.

Software must write a count below 67,500,000. The register does not check the value, and
what follows the load of a larger count depends on the revision (section REVISION):

+----------------+-----------------------------------------------------------------+
| ``REVISION``   | After a load of a count of 67,500,000 or more                   |
+================+=================================================================+
| 0x00000400,    | The count ends the second as 67,499,999 does. At the next       |
| 0x00000300,    | sample time the seconds advance by one and the count restarts   |
| 0x00000200,    | at 0. T counts on by one, so it no longer equals seconds x      |
| 0x00000101     | 67,500,000 + count until a count below 67,500,000 is loaded.    |
| (releases 1.10 |                                                                 |
| to 1.8, 2.2 to |                                                                 |
| 2.0, 1.6)      |                                                                 |
+----------------+-----------------------------------------------------------------+
| 0x00000100     | The second ends only at a count of exactly 67,499,999, so the   |
| (release 1.5)  | seconds stay as loaded until the count has wrapped through 2^32 |
|                | and reached 67,499,999 again, which takes up to 2^32 sample     |
|                | times (63.6 s). Every output packet sent in that time carries   |
|                | the same integer seconds, and ``STATUS`` does not show it.      |
+----------------+-----------------------------------------------------------------+

A count of 67,499,999 or below behaves alike in every revision. An output packet carries
the seconds and count of its first sample time (section Output packets). If that sample
time is the one at which the load takes effect, the packet carries the loaded count, so
after a load of 67,500,000 or more one packet of each beam can carry a fractional
timestamp of 67,500,000 or more. The packets after it carry the new second.

Pilot schedule
--------------

While ``CTRL.pilot_enable`` is 1, a window opens when T equals the next start, and stays
open for L sample times. The next start is set to S at the first sample time boundary
after ``pilot_enable`` rises or ``PILOT_START`` is written (with windows enabled), and at
each opening it advances by P. A written start sets only the next opening. A window that
is open, or that opens at the boundary where the start is taken, keeps its length of L
sample times, and a start taken at an opening replaces that opening's advance by P. L and
P are taken when a window opens. A time load leaves the next start as it is. With P = 0
there is one window. If a new opening falls inside an open window, the window stays open
for L sample times from the new opening. With L = 0 no window opens. While
``pilot_enable`` is 0 no start is kept. Because starts are found by equality, S must lie
at least two sample times after the sample time in which the write lands, and a start in
the past is reached only after T wraps, which takes 2^32 sample times (63.6 s).

Swap
----

A write to ``SWAP_TIME`` arms a swap and replaces any swap already armed or waiting. When
T equals the armed time, the swap becomes due. It is carried out at the first sample time
boundary at which it is due, no window is active and the LMS engine is idle, and m
toggles from that sample time on. A round that starts at T0 keeps the engine busy through
T0 + 18, so a swap that waited for it takes effect at T0 + 19 at the earliest. A write of
1 to ``SWAP_CANCEL`` disarms an armed or due swap. As with window starts, an armed time in
the past is reached only after T wraps.

Weights and pilots
------------------

``WEIGHT[k]`` is the master copy of slot k = 8c + 2d + p (set c, dish d, polarization p).
A write is sent on the weight bus to dish d when the dish is present, or has had its
bring-up load, and otherwise changes only the master copy, which the dish's next bring-up
loads. Writes of weights and pilot entries get ERROR while ``CTRL.pilot_enable`` is 1.
Otherwise they wait until the LMS engine is idle.

Reads of weights and pilot entries are allowed while windows are enabled. A pilot read
does not wait for the engine. It uses the pilot stores' odd cycles and completes within a
few cycles, also inside windows and while a round runs. A weight read is answered from the
master copies at once (it waits only for a cycle in which the engine writes a master
weight), so during a round it may return some slots before and some after that round's
update.

Dish registers
--------------

Dish d's registers are at byte address 0x1000 x (d + 1) + offset. An access to an absent
dish opens its gate for the access.

==============  ===================  ======  =========  =====  ==============================================
Offset          Name                 Access  Reset      Bits   Contents
==============  ===================  ======  =========  =====  ==============================================
0x000 + 8r      ``TABLE[r]`` word 0  RW      undefined  31-0   A write sets the holding register for bits 31
                                                               to 0 of row r. A read returns bits 31 to 0 of
                                                               the stored row.
0x004 + 8r      ``TABLE[r]`` word 1  RW      undefined  31-0   A write stores row r as {this word, holding
                                                               register}. A read returns bits 63 to 32 of the
                                                               stored row.
0x800           ``DELAY_INT``        RW      0          15-0   Integer delay. A write commits the delay, as
                                                               described below. A read returns the last
                                                               written value.
0x804           ``DELAY_FRAC``       RW      0          23-0   Fractional delay, holding register.
0x808           ``RATE``             RW      0          24-0   Signed rate in 2^-24 samples per sample time,
                                                               magnitude below 2^24, holding register. A read
                                                               returns it sign-extended to 32 bits.
0x80C           ``DELAY_NOW``        RO      0          31-16  Current Dint.
0x80C           ``DELAY_NOW``        RO      0          15-0   Current Dfrac bits 23 to 8.
0x810           ``COUNT_GOOD``       RO      0          15-0   Packets accepted.
0x814           ``COUNT_BAD``        RO      0          15-0   Packets dropped by the checks.
0x818           ``COUNT_ORDER``      RO      0          15-0   Accepted packets with the same polarization
                                                               as the accepted packet before them.
0x81C           ``COUNT_DISCARD``    RO      0          15-0   Packets drained while absent or dropped at
                                                               shut-down.
0x820           ``COUNT_UNDERRUN``   RO      0          15-0   Invalid reads while present.
0x824           ``COUNT_RESYNC``     RO      0          15-0   Descriptors sent, including those after a
                                                               late framing fault.
0x828 to 0xFFC  unused               none    0          31-0   Reads return 0 and writes are ignored.
==============  ===================  ======  =========  =====  ==============================================

The counters wrap. ``COUNT_UNDERRUN`` counts every buffer read that is invalid while the
dish is present. That is one read per polarization per sample time, plus the extra read of
a skipped sample. The read is made and counted even in a sample time in which s stays and
the FIR history holds. The idle read cycle reads the sample after the last one read in
every sample time, but that read counts only when s has advanced by two and the history
takes it as the skipped sample. ``COUNT_ORDER`` restarts its comparison when the dish is absent,
so the first packet after a bring-up is never counted in it.

Reads of ``COUNT_GOOD``, ``COUNT_BAD``, ``COUNT_ORDER``, ``COUNT_DISCARD`` and
``COUNT_RESYNC`` wait for a snapshot of the packet side taken after the request reached
the partition, so each includes every packet counted before the access began. Packets
counted during the access may or may not be included.

A packet is counted soon after its last beat. A read of ``COUNT_GOOD``, ``COUNT_BAD``,
``COUNT_ORDER`` or ``COUNT_DISCARD`` whose address phase begins 100 ns or more after the
packet's last beat was taken on its input bus includes that packet, and a read of
``COUNT_RESYNC`` that begins 400 ns or more after that beat includes the packet's
descriptors. Both bounds hold at any phase of the three clocks while every clock runs, no
reset is asserted and the dish's presence does not change, for a packet that follows an
idle bus or a whole packet of the other polarization. Behind packets cut short, or behind
a packet of its own polarization, a packet can take up to 90 ns longer for each descriptor
that its write engine must send first.

The bounds follow from the partition's structure. A packet is counted when its last beat
leaves the parser (``COUNT_BAD`` counts it when its fault is found, and ``COUNT_DISCARD``
at its first beat or at the shut-down). When the last beat is taken, at most seven beats
stand ahead of it, six in the receive FIFO, which keeps four entries free, and one in the
parser. Behind a full staging FIFO the parser passes one beat every two ``clk_pkt``
cycles, so the count comes at most 15 cycles (120 ns) after the last beat. An abort mark
then waits behind at most 22 staged samples and three gap cycles, so a cut packet's last
descriptor is counted at most 41 cycles (328 ns) after its last beat. On the read's side,
the request toggle leaves two ``hclk`` cycles after the address phase, and the first
snapshot that the read counts is copied at least four ``clk_dsp`` cycles after the toggle.
The answer is the second snapshot, which the packet side loads once it has seen the first
one acknowledged, and which includes every count made up to two ``clk_pkt`` cycles after
that copy. A read therefore includes every count made up to 20 + 29.6 + 16 = 65.6 ns after
its address phase. The packet counters need 120 - 65.6 = 54.4 ns, so the bound of 100 ns
leaves 45.6 ns of margin, and ``COUNT_RESYNC`` needs 262.4 ns, so 400 ns leaves 137.6 ns.

A write to ``DELAY_INT`` commits {``DELAY_INT``, ``DELAY_FRAC`` holding, ``RATE``
holding} as one value. D takes the written value at the next sample time and then moves
by the committed rate. A rate can therefore only be changed together with the delay, and
software that changes the rate must write the delay it wants at the commit.

``DELAY_NOW`` reads D of the current sample time, also for an absent dish. After that
dish's clock has stopped, an access to it waits until the partition has brought D forward
(section Configuration port).

Read validity
=============

Each partition keeps, per polarization, W (the write index as seen in ``clk_dsp``), R
(the run start, the W of the last descriptor) and a flag called mature. Mature is set once
(W - R) mod 2^32 reaches 256 and cleared by the next descriptor. A read of sample s, with
d = (W - s) mod 2^32, is good when

* 1 <= d <= 248, and
* mature is set or d <= (W - R) mod 2^32.

W is rebuilt on ``clk_dsp`` from the last descriptor plus the buffer writes counted since
(Specification, section Data flow). Every read is invalid that is checked (in cycle
a(T) + 2 + p) while ``ctl_present`` is 0, before the first descriptor after reset, after
``ctl_present`` rises and after a reset of the packet side. The view is also cleared,
until the next descriptor, if the write count is ever seen to step by more than two
between ``clk_dsp`` cycles, which no correct crossing produces. An invalid read gives 0.

The run-start test applies only until the buffer is mature, so an unbroken stream stays
readable however long it runs.

A sample counts in W a bounded time after its beat. Take the first packet of a run (one
whose first index does not continue W, such as the first packet after a reset or a
bring-up), offered while the write engine of its polarization is idle and the receive
FIFO is empty. Its sample j (j = 0 to 127) counts in W from a ``clk_dsp`` edge more than
134 ns and at most 150 ns plus 8 ns x j after the ``clk_pkt`` edge that took beat 3 of
the packet. The bound follows from the crossings of the Specification, section Crossings
and resets. The descriptor request is raised at the 6th ``clk_pkt`` edge after beat 3,
``clk_dsp`` applies it at its 4th edge after that, the acknowledge reaches the write
engine 3 ``clk_pkt`` edges later and the first write follows 3 edges after the
acknowledge, because the engine writes nothing before its descriptor is acknowledged. A
write counts in W at the 4th ``clk_dsp`` edge after it (two synchronizer stages, the step
register and W), and the engine writes one sample per ``clk_pkt`` cycle. The read of
sample s for sample time T and polarization p is checked in cycle a(T) + 2 + p, and it
is good only if W counted s before that cycle began.

Resets
======

Each of ``rst_dsp_n``, ``rst_pkt_n`` and ``hresetn`` may be asserted at any time,
asynchronously. The minimum assertion is the same for all three, alone or together:

* 320 ns in ``func``,
* 1.28 us in ``shift``.

The Specification, section Crossings and resets, derives it. Release may happen in any
order. ``rst_dsp_n`` and ``rst_pkt_n`` may be released at any time relative to the clocks.
``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite's HRESETn is, no
earlier than an ``hclk`` edge and within the input budget of the other AHB-Lite inputs
(Integration notes, section Interface budgets).

While a reset is asserted, the ports behind it take nothing.

=============  =======================================================================
Reset          Ports while asserted
=============  =======================================================================
``rst_dsp_n``  AHB transfers end with ERROR, the input buses are drained
``rst_pkt_n``  every ``sD_axis_tready`` and ``m_axis_tvalid`` is 0
``hresetn``    ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0, and no transfer is taken
=============  =======================================================================

rst_dsp_n alone
---------------

The timebase (T, seconds and count), every register held in ``clk_dsp``, the map m, the
swap, the hub, the LMS engine, the packer and each partition's ``clk_dsp`` side (delay,
FIR history, weights, W view and ``COUNT_UNDERRUN``) return to their reset state. All six
gates are open until every partition has released.

No dish is present after the reset. Each dish's packet side drops the packet in progress
and then drains its bus, counting each packet in ``COUNT_DISCARD``. The egress finishes
forming a packet that is already on ``m_axis``, and the beam 1 packet of the same sample
time if the beam 0 packet was within two beats of its end when the egress saw the reset,
because all their samples are in the buffer, then clears its pointers and acknowledges;
the last two beats or fewer may still wait on ``m_axis`` and leave before any later
packet. A packet whose descriptor the packer hands over as
the reset comes leaves whole with its own header, or is not sent. The packer stays cleared
until that acknowledge has come back through a synchronizer, and only then writes the beam
buffer again. An AHB transfer in flight ends with ERROR, and so does every transfer taken
while ``hclk`` still sees the reset. The acknowledge path of the register crossing is one
stage longer than its reset synchronizer, so the reset is always seen first, and a
transfer never hangs or ends with a false OKAY. The answer registers of the register
crossing are cleared only by ``hresetn``, so an acknowledge that is already crossing when
the reset comes never completes a transfer with cleared data. The packet-side counters
keep counting, and the next snapshot brings them back to ``clk_dsp``.

rst_pkt_n alone
---------------

The ingress stage, each partition's packet side (receive FIFO, parser, staging FIFOs,
write engines and packet-side counters), the egress, ``PACK_SENT0`` and ``PACK_SENT1``
return to their reset state.

Each partition's ``clk_dsp`` side clears its W view. Its reads are invalid until the next
descriptor, and count as underruns while the dish is present. The packer drops the packet
it is writing, whose packet count is used up, and restarts with equal pointers at the next
T with T mod 128 = 0. Packet starts that pass while the packer is held cleared, after
either reset, use no packet count. The partner's reset is seen on the ungated ``clk_dsp``,
and the gates of absent dishes and of the packer open until the gated side of each
crossing has been clocked and cleared. A packet on ``m_axis`` ends without ``tlast``, and
a packet cut on an input bus is lost. If the source goes on with the rest of it after the
release, that rest fails the header checks and counts once in ``COUNT_BAD``. A read of a
packet-side counter in flight when the reset comes ends with ERROR and never hangs, and so
do such reads while the reset is seen and for about 7 ``clk_dsp`` cycles after the core
side sees it end.

hresetn alone
-------------

The AHB-Lite slave, the ``hclk`` side of the bridge, the crossing state of its ``clk_dsp``
side and its answer registers return to their reset state. The address, direction and
write data of the last access are not reset and hold still while ``hresetn`` is asserted,
so an access that the ``clk_dsp`` side takes as the reset comes is carried out at its own
address with its own data, or not at all. An access that the ``clk_dsp`` side had already
passed to its target is still carried out there, so a write takes effect and read data is
dropped. The slave holds the next transfer until that access has finished. Registers keep
their values.

Together
--------

When several resets are asserted together, every domain is cleared as above. Each domain
that releases first waits for its partners through the same handshakes, so the order of
release is free. The block then starts from its reset state with the memory contents
kept.

First access after release
--------------------------

* The AHB slave's response registers, ``ahb_hreadyout`` among them, are reset by
  ``hresetn`` directly, and its address-phase capture is enabled by ``hresetn``. Since
  ``hresetn`` is released on an ``hclk`` edge, all of them leave reset in the same cycle.
  After ``hresetn``, a transfer may be started in the first cycle. It is held with
  ``ahb_hreadyout`` = 0 until the slave's internal reset has released and the bridge's
  ``clk_dsp`` side is clear, and is then carried out.
* After ``rst_dsp_n``, a transfer gets ERROR until ``hclk`` sees the ``clk_dsp`` side out
  of reset, which happens within 20 ``hclk`` cycles of the release, and is carried out
  normally after that.
* After ``rst_pkt_n``, ``sD_axis_tready`` stays 0 until the packet side has released,
  within 8 ``clk_pkt`` cycles. A beat offered in the first cycle waits for it. The first
  packet on each stream sends a descriptor.

Where requests meet
===================

AHB transfers are carried out one at a time, so two register accesses never meet. The
cases below are the places where an access meets the datapath, or two events of the
datapath meet on one resource.

+-----------------------------------------------+-------------------------------------------------------------------+
| Case                                          | Outcome                                                           |
+===============================================+===================================================================+
| weight write during an LMS round              | While ``pilot_enable`` is 1 it ends with ERROR and changes        |
|                                               | nothing. With windows disabled it waits until the round has       |
|                                               | finished, then writes the master copy and sends it to a present   |
|                                               | dish.                                                             |
+-----------------------------------------------+-------------------------------------------------------------------+
| weight read during a round                    | It is answered at once from the master copies and may return a    |
|                                               | slot before or after the round's update.                          |
+-----------------------------------------------+-------------------------------------------------------------------+
| pilot read or write during a round            | A read is answered at once. A write waits until the engine is     |
|                                               | idle and also needs ``pilot_enable`` at 0.                        |
+-----------------------------------------------+-------------------------------------------------------------------+
| weight write during the same dish's bring-up  | Taken before the bring-up load starts, it changes the master copy |
|                                               | and the load carries it. Taken later, it waits until the load is  |
|                                               | done and is then written and sent. Either way the dish ends with  |
|                                               | the written value.                                                |
+-----------------------------------------------+-------------------------------------------------------------------+
| weight write to a dish being shut down        | The master copy is written. The weight is also sent if the dish   |
|                                               | is still present when the write is carried out, and which of the  |
|                                               | two happens is free.                                              |
+-----------------------------------------------+-------------------------------------------------------------------+
| table word 1 write against the even-cycle     | The row is written in an odd cycle, so a sample time reads either |
| read                                          | the whole old row or the whole new row. A row written in sample   |
|                                               | time T is read from T + 1 on.                                     |
+-----------------------------------------------+-------------------------------------------------------------------+
| table word 1 written twice without a word 0   | Both writes use the same holding word.                            |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``DELAY_INT`` commit against the sample-time  | The commit lands whole between two sample times and applies to    |
| boundary                                      | both polarizations and both beams from the same T. Which boundary |
|                                               | it lands on, seen from AHB, is free.                              |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``DELAY_FRAC`` or ``RATE`` write alone        | Only the holding register changes, and the running delay is kept. |
+-----------------------------------------------+-------------------------------------------------------------------+
| swap due inside a window or while a round     | It waits until no window is active and the engine is idle, which  |
| runs                                          | is from T0 + 19 after a round that started at T0. Then m toggles  |
|                                               | at the next boundary, at all partitions and the engine at the     |
|                                               | same T.                                                           |
+-----------------------------------------------+-------------------------------------------------------------------+
| round start against a swap                    | A round latches m at its start and addresses weights by set, so a |
|                                               | later swap does not change which weights it updates.              |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``SWAP_TIME`` write while a swap is armed or  | The new time replaces the old one.                                |
| due                                           |                                                                   |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``SWAP_CANCEL`` or ``SWAP_TIME`` write        | The swap is carried out at the end of the cycle before its sample |
| against a due swap                            | time. A write that reaches the control logic before that cycle    |
|                                               | wins, and one in that cycle or later finds the swap done. Seen    |
|                                               | from AHB, which of the two happens is free, and STATUS bit 10     |
|                                               | shows the outcome.                                                |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``pilot_enable`` cleared inside a window      | The control logic decides each sample time in the cycle before    |
|                                               | it. A clear that reaches it before that cycle ends the window at  |
|                                               | that sample time, with no round there. A clear that reaches it in |
|                                               | that cycle leaves that sample time in the window, with its round  |
|                                               | if one is due. A running round finishes.                          |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``dish_enable`` bit changed during that       | A bring-up finishes its weight load and then turns into a         |
| dish's bring-up or shut-down                  | shut-down, even before the dish is unmasked. A shut-down          |
|                                               | finishes, and a bring-up then starts if the bit is set.           |
+-----------------------------------------------+-------------------------------------------------------------------+
| AHB access to a dish being shut down or       | The gate opens for the access, which completes normally once the  |
| absent                                        | partition has brought its delay forward (section Configuration    |
|                                               | port). The shut-down goes on, and the gate closes after both.     |
+-----------------------------------------------+-------------------------------------------------------------------+
| packet arriving while its dish comes up       | A packet whose first beat arrived before the packet side saw      |
|                                               | ``ctl_present`` rise is drained and counted in ``COUNT_DISCARD``. |
|                                               | The next one is taken.                                            |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``ctl_present`` falling in a packet and       | The packet is counted in ``COUNT_DISCARD``. The next beat is      |
| rising before its ``tlast``                   | taken as a first beat, so the rest of the packet is drained and   |
|                                               | counted once in ``COUNT_BAD`` (section Input acceptance).         |
+-----------------------------------------------+-------------------------------------------------------------------+
| framing fault after the header                | The packet is counted in ``COUNT_BAD`` and a descriptor ends the  |
|                                               | run. The beam samples that read it, or the packet before it, are  |
|                                               | not specified.                                                    |
+-----------------------------------------------+-------------------------------------------------------------------+
| two packets of the same polarization in a row | Both are taken. The second waits behind the first with            |
|                                               | back-pressure and is counted in ``COUNT_ORDER``, and no data is   |
|                                               | lost.                                                             |
+-----------------------------------------------+-------------------------------------------------------------------+
| packet that does not continue W               | A descriptor restarts the run. Samples before the run start are   |
|                                               | invalid until the buffer is mature.                               |
+-----------------------------------------------+-------------------------------------------------------------------+
| dish counter read during its snapshot         | The read waits for a snapshot that starts after the read reached  |
|                                               | the partition, so it includes every packet counted before the     |
|                                               | access began. Packets counted during the access may or may not be |
|                                               | included.                                                         |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``PACK_SENT0`` or ``PACK_SENT1`` read while a | It is answered at once from the latest snapshot, which trails the |
| packet is sent                                | egress by a few cycles.                                           |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``TIME_LOAD`` with the output or windows      | T jumps at the next boundary. The packet being written is dropped |
| enabled                                       | without being counted in ``PACK_DROP0`` or ``PACK_DROP1``, and    |
|                                               | its packet count is used up. It still fills its place in the beam |
|                                               | buffer, and a packet whose first sample time passes meanwhile is  |
|                                               | skipped in the same way. A load that gives T the value it would   |
|                                               | have had anyway is no jump, and nothing is dropped. The next      |
|                                               | window start is kept and found by equality, as is an armed swap,  |
|                                               | and a running round finishes. A round start that comes fewer than |
|                                               | 16 sample times after the last one is skipped.                    |
+-----------------------------------------------+-------------------------------------------------------------------+
| ``output_enable`` set or cleared mid packet   | It is taken for each packet in sample time T0 + 8 of its first    |
|                                               | sample time T0 (T0 mod 128 = 0), and a write that lands in T0 + 6 |
|                                               | or T0 + 7 may or may not count for it. When set, the packer       |
|                                               | starts with the next packet for which it is taken. When cleared,  |
|                                               | the packet being written is finished and sent, and no further     |
|                                               | packet is started.                                                |
+-----------------------------------------------+-------------------------------------------------------------------+
| beam buffer without room for a new packet     | The whole packet is dropped and counted, and its packet count is  |
|                                               | used up.                                                          |
+-----------------------------------------------+-------------------------------------------------------------------+
| beam 0 and beam 1 packets ready together      | Beam 0 is sent first.                                             |
+-----------------------------------------------+-------------------------------------------------------------------+
| AHB transfer while ``clk_dsp`` is in reset    | ERROR.                                                            |
+-----------------------------------------------+-------------------------------------------------------------------+
| packet-side counter read while ``clk_pkt`` is | ERROR, also for about 7 ``clk_dsp`` cycles after the core side    |
| in reset                                      | sees the reset end.                                               |
+-----------------------------------------------+-------------------------------------------------------------------+
| resets asserted or released together          | Each domain is cleared, and the release order is free.            |
+-----------------------------------------------+-------------------------------------------------------------------+

Partition ports
===============

The partition ``dbf_dish`` sees only the top. Every output except ``scan_out`` is driven
straight from a flop. The timing of ``tap_``, ``sum_``, ``wt_`` and delay commits is
given in the Specification, section Pipeline offsets. The map m(T) comes only on
``time_swap``, and a partition keeps no map state of its own, so a partition that is
reset or brought up always follows the top.

===============  ===  =====  ===========  =====================================================
Port             Dir  Width  Clock        Meaning
===============  ===  =====  ===========  =====================================================
``clk_dsp``      in   1                   gated core clock from ``u_cg_dishN``
``clk_pkt``      in   1                   packet clock
``rst_dsp_n``    in   1      ``clk_dsp``  released, pipelined core reset, retimed once inside
``rst_pkt_n``    in   1      ``clk_pkt``  released, pipelined packet reset, retimed once inside
``in_tdata``     in   64     ``clk_pkt``  qualified beat from the top's ingress stage
``in_tkeep``     in   8      ``clk_pkt``
``in_tlast``     in   1      ``clk_pkt``
``in_tvalid``    in   1      ``clk_pkt``  a beat, which the partition must take
``in_tready``    out  1      ``clk_pkt``  registered, 1 while at least 4 of the 8 FIFO entries
                                          are free
``time_sample``  in   32     ``clk_dsp``  sample time T, or while the dish is absent a count of
                                          sample times (Specification, section Pipeline offsets)
``time_phase``   in   1      ``clk_dsp``  0 in the even cycle (polarization 0), 1 in the odd
``time_swap``    in   1      ``clk_dsp``  m(T), a level aligned with ``time_sample``
``cfg_req``      in   1      ``clk_dsp``  request, held until the cycle after ``cfg_ack``
``cfg_we``       in   1      ``clk_dsp``  write
``cfg_addr``     in   10     ``clk_dsp``  word address in the dish window (byte offset / 4)
``cfg_wdata``    in   32     ``clk_dsp``  write data
``cfg_ack``      out  1      ``clk_dsp``  one-cycle pulse, ``cfg_rdata`` valid with it
``cfg_rdata``    out  32     ``clk_dsp``  read data
``ctl_present``  in   1      ``clk_dsp``  dish present, set after the bring-up load
``ctl_idle``     out  1      ``clk_dsp``  packet side idle and drained, synchronized
``wt_valid``     in   1      ``clk_dsp``  weight bus valid
``wt_sel``       in   2      ``clk_dsp``  {set, polarization}
``wt_data``      in   32     ``clk_dsp``  weight {I, Q}
``sum_valid``    out  1      ``clk_dsp``  once per sample time
``sum_beam0_i``  out  24     ``clk_dsp``  P(d, 0, T), real part
``sum_beam0_q``  out  24     ``clk_dsp``  P(d, 0, T), imaginary part
``sum_beam1_i``  out  24     ``clk_dsp``  P(d, 1, T), real part
``sum_beam1_q``  out  24     ``clk_dsp``  P(d, 1, T), imaginary part
``tap_valid``    out  1      ``clk_dsp``  every cycle in steady state
``tap_pol``      out  1      ``clk_dsp``  polarization of ``tap_data``
``tap_data``     out  32     ``clk_dsp``  f_p(T), {I, Q}
``scan_en``      in   1                   scan shift enable
``test_mode``    in   1                   reset synchronizer bypass
``scan_in``      in   4                   chains 1 to 0 on ``clk_dsp``, 3 to 2 on ``clk_pkt``
``scan_out``     out  4                   tied 0 in the RTL, driven by the stitched chains
===============  ===  =====  ===========  =====================================================

After ``rst_dsp_n`` is released, ``tap_valid`` and ``sum_valid`` stay 0 until the first
output. A release in the odd cycle of sample time T (with ``test_mode`` at 1, in the even
cycle of T + 1) first gives one output of T. It is ``tap_valid`` with ``tap_pol`` = 1 and
``tap_data`` = 0 in a(T) + 8, and ``sum_valid`` with zero sums in a(T) + 13. From then
on ``tap_valid`` is 1 in every cycle and ``sum_valid`` is 1 exactly in the cycles
a(T) + 13. ``tap_data`` is 0 while ``tap_valid`` is 0. The ``sum_`` outputs change only in
a cycle with ``sum_valid`` = 1, so they hold P(d, b, T) until the next sample time, and
they are 0 from ``rst_dsp_n`` until the first one.

An invalid read enters the FIR history as 0. While every read is invalid (``ctl_present``
at 0, or no descriptor yet), ``tap_data`` and the ``sum_`` outputs are therefore 0 once
the history holds only such reads, and ``tap_valid`` and ``sum_valid`` keep their pattern.

``in_tready`` is 0 while ``rst_pkt_n`` is asserted. When no beat arrives, the receive FIFO
empties and ``in_tready`` is 1 again within 100 ``clk_pkt`` cycles.

``test_mode`` at 1 passes the pin resets straight to the partition's flops. With both
resets released, the partition then works exactly as with ``test_mode`` at 0.

Port budgets
------------

The partition's constraints give each port a share of its clock's period at the
partition's pins, counted from the mean clock arrival at the partition's registers, as
the block's own budgets are (Integration notes, section Interface budgets). The top
launches and captures the ``clk_dsp`` ports in registers beside the spine, except the
configuration bus, which its bridge drives to all four partitions. Its write enable,
address and data therefore get the latest arrival that flat timing gives over the four
partitions at the slow corner, plus 0.1 ns, rounded up to 0.05 ns. For release 1.5 these
arrivals were measured on the new top routed on release 1.4's partition views, before the
partition was laid out (Runs, Configuration budgets of release 1.5). The project's
``config_arrival`` check measures the arrival again on every layout and fails when the
0.1 ns is no longer left. The measured figures in the table are those of that run.

+----------------------------------------+-------------+---------------------------+-----------------+
| Ports                                  | Clock       | Input or output budget    | Hold side       |
+========================================+=============+===========================+=================+
| ``cfg_we``                             | ``clk_dsp`` | 3.75 ns (3.647 ns         | 0 ns            |
|                                        |             | measured at ``u_dish1``)  |                 |
+----------------------------------------+-------------+---------------------------+-----------------+
| ``cfg_addr``                           | ``clk_dsp`` | 3.4 ns (3.256 ns measured | 0 ns            |
|                                        |             | at ``u_dish1``)           |                 |
+----------------------------------------+-------------+---------------------------+-----------------+
| ``cfg_wdata``                          | ``clk_dsp`` | 5.05 ns (4.946 ns         | 0 ns            |
|                                        |             | measured at ``u_dish1``)  |                 |
+----------------------------------------+-------------+---------------------------+-----------------+
| every other ``clk_dsp`` port, scan     | ``clk_dsp`` | 2.963 ns (40% of the      | 0 ns            |
| chains 0 and 1 in ``func``             |             | period)                   |                 |
+----------------------------------------+-------------+---------------------------+-----------------+
| ``in_*``, ``in_tready``,               | ``clk_pkt`` | 4.0 ns (half the period)  | 0 ns            |
| ``rst_pkt_n``, scan chains 2 and 3     |             |                           |                 |
+----------------------------------------+-------------+---------------------------+-----------------+
| every signal port in ``shift`` and     | its own     | 16 ns of the 40 ns period | 0 ns            |
| ``capture``                            |             |                           |                 |
+----------------------------------------+-------------+---------------------------+-----------------+
| every signal port in ``atspeed``       | its own     | as in ``func``            | 0 ns            |
+----------------------------------------+-------------+---------------------------+-----------------+

The buffers of the configuration inputs stand beside their pins, so the top's bus sees
the same short load on every partition whatever the partition's placement.

Configuration port
------------------

``cfg_req`` is a level with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` held stable. The
partition answers with a one-cycle ``cfg_ack`` after any number of cycles, and
``cfg_rdata`` is valid in that cycle. ``cfg_req`` falls in the cycle after ``cfg_ack``.
Table accesses are carried out in an odd cycle. A table read never changes the taps in
use, whatever cycle it is requested in. A table write is used from the sample time in which
its ``cfg_ack`` is given at the latest, also when it writes the row in use. A read of a
packet-side counter waits for the second snapshot after the request, which was taken after
the first one was copied, so it counts every packet seen before the request. While the
packet side is in reset there is no snapshot to wait for, and the read is answered at
once, so that the top can refuse it. The partition itself never refuses an access.

While ``ctl_present`` is 0, an access that would be answered in the next cycle is answered
one cycle later. When ``clk_dsp`` restarts after a stop with ``ctl_present`` at 0, the
partition first brings D forward (Specification, section Delay) and answers no access
until then, at most 37 cycles after the first edge.

``cfg_rdata`` changes only in a cycle with ``cfg_ack`` = 1 and is cleared by
``rst_dsp_n``, so it holds the last answer between accesses. Its value with the
acknowledge of a write is not specified. A counter read answered at once while the packet
side is in reset returns the snapshot that the core side holds. That is the last snapshot
copied before the reset, or 0 when none has been copied since ``rst_dsp_n``.

Weight bus and control
----------------------

A cycle with ``wt_valid`` = 1 loads ``wt_data`` into the weight register selected by
``wt_sel``, whether or not the dish is present. While ``ctl_present`` is 0 every read is
invalid and the packet side drains its input. When ``ctl_present`` falls, the packet side
drops the packet in progress at once (counted in ``COUNT_DISCARD``, with the framing of
the section Input acceptance), and ``ctl_idle`` rises once the packet side is idle and its
write engines are empty. When ``ctl_present`` rises, the read side's view of W is cleared
and the packet side starts at the next packet start. At a bring-up the top keeps
``clk_dsp`` running long enough before the weight load (Specification, section Mode
changes) that D has been brought forward before ``ctl_present`` rises.

The four weight registers are 0 after ``rst_dsp_n``. ``ctl_idle`` is 0 while ``rst_dsp_n``
is asserted. Once the dish has been absent, its bus without beats and ``rst_pkt_n``
released for 96 cycles, ``ctl_idle`` is 1. Once the dish has been present for 24 cycles,
``ctl_idle`` is 0, except while ``rst_pkt_n`` is asserted and for 40 cycles after its
release, while the packet side does not yet see ``ctl_present``.

At the partition ports, each reset is asserted asynchronously and released synchronously
to its own clock, with the minimum length of the section Resets.
