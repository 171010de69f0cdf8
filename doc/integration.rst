============================
LYCHEE-DBF integration notes
============================

The chip carries one LYCHEE-DBF block (``lychee_dbf``), a hard macro of 4423.68 by
2124.36 um in IHP SG13G2 with one supply pair. It abuts the packet neighbor along its
south edge, takes ``clk_dsp`` from the chip PLL and AHB-Lite from the fabric on its west
edge, and has its scan pins on the north edge. Inside it the dish partition ``dbf_dish``
is placed four times, but the chip sees only the block. These notes give what the chip
must provide at the block's pins and what the block hands over. Behaviour at the ports is
specified in the Interface specification, and every budget is derived in the
Specification.

Release 1.10 routes the block's top again from release 1.9's placement, so
that no regional gate is reached at the fast corner sooner than the 0.820 ns stated for
release 1.8, and keeps release 1.8's partition layout and views. The whole sign-off of the
partition, run W22 of the run table in ``runs/``, ended SIGNOFF PASS under the release
bars, and the block's, run W23, ended SIGNOFF PASS with 32 checks passed.
Two items of the project's own checks stay open, the fast-corner gate arrival of the clock
trunk and the partition's utilization, and section Open items says what they mean for the
chip. The measured timing, drop and power figures are collected in section
Figures.

What changes for an integrator
==============================

Release 1.10
------------

Release 1.10 (runs W22 and W23) keeps release 1.9's synthesized netlist, placement and
clock trees. Its top is routed again with one more pad cell ahead of the LMS gate, and the
repairs after routing differ from release 1.9's in 56 other cells (14 added, 17 removed
and 25 of another type or size). Its ports, pins, pin order and outline are release
1.4's. For the chip:

* ``REVISION`` reads 0x00000400, as in release 1.9. The register does not tell the two
  releases apart (section Revision register).
* The LMS gate's clock pin is reached at 1.912 ns at the slow corner and 0.835 ns at the
  fast one (1.804 and 0.791 ns in release 1.9), and the six gates at 0.821 to 0.873 ns at
  the fast corner. Every other trunk, leaf and skew figure is within 1 ps of release
  1.9's (section Figures).
* The block's GDS, abstract, netlist and SPEF are new. The partition's GDS, abstract and
  timing views are release 1.8's.
* The block's setup margin is +0.150 ns at the slow corner and its hold margin +0.080 ns
  at the fast corner (+0.166 and +0.080 ns in release 1.9), and it draws 274.1 mW at the
  workload, as release 1.9 does.

Release 1.9
-----------

Release 1.9 (runs W18 and W19) lays the top out anew on new base layers and keeps release
1.8's partition. Its ports, pins, pin order and outline are release 1.4's, and sign-off's
frozen check holds them. For the chip:

* ``REVISION`` reads 0x00000400, base-layer revision 4 and metal revision 0 (section
  Revision register).
* A dish's delay moves by its rate once every sample time, also while the dish is absent
  and across a time load, so software may load T at any time, also while a dish is absent
  or comes up (Specification, section Delay). A time load no longer starts a bring-up's 48
  open cycles again.
* The beam output was measured to tolerate 18 cycles of ``m_axis_tready`` low in one
  burst per 237-cycle period again, 2 cycles above the 16 promised (Interface
  specification, section Beam output bus).
* The block's GDS, abstract, netlist and SPEF are new. The partition's GDS, abstract and
  timing views are release 1.8's, and the hand-off takes them from the same layout.
* The block's eight scan chains hold 29,395 flops, against 29,262 in release 1.8 (section
  Scan and test pins).
* The block's setup margin is +0.166 ns at the slow corner and its hold margin +0.080 ns
  at the fast corner (+0.043 and +0.084 ns in release 1.8), and the block draws 274.1 mW
  at the workload (272.3 mW). The partition's figures are release 1.8's.

Release 1.8
-----------

Release 1.8 (runs W15 and W16) lays both levels out anew on new base layers. Its ports,
pins, pin order and outline are release 1.4's, and sign-off's frozen check holds them at
each level. For the chip:

* ``REVISION`` reads 0x00000300, base-layer revision 3 and metal revision 0 (section
  Revision register).
* ``hresetn`` must be released synchronously to ``hclk``, within the AHB-Lite input budget
  of 5.0 ns after the edge, where earlier releases took its release at any time (section
  Resets). The hand-off's SDCs time recovery and removal of ``hresetn`` at the AHB slave's
  registers in every mode.
* A dish's bring-up keeps its gate open 48 cycles longer before its weights load, while
  the partition brings the dish's delay forward over its absence (Specification, sections
  Delay and Mode changes). The length of a bring-up is free, so software must poll
  ``STATUS`` until the dish shows present instead of assuming a length.
* An access to an absent dish whose clock has stopped waits about 36 ``clk_dsp`` cycles
  more, while the partition brings its delay forward. Every transfer still completes
  within 64 ``hclk`` cycles (Interface specification, section AHB-Lite).
* A pilot read completes within a few cycles also inside pilot windows. A pilot write
  still waits until the LMS engine is idle (Interface specification, section Weights and
  pilots).
* The other mends change outcomes only where the documents now state them. A round starts
  exactly when the top's control decides it, also when a clear of ``pilot_enable`` lands in
  the deciding cycle, and takes ``CTRL.mu`` at its start. A written ``PILOT_START`` sets only
  the next opening, and a round start fewer than 16 sample times after the last is skipped
  (Specification, section Error and LMS, and Interface specification, sections Pilot
  schedule and Where requests meet). The crossings keep their payload through resets, so a
  packet leaves with its own header and an access is carried out at its own address, or
  not at all (Specification, section Reset structure).
* The timebase ends a second as in release 1.6 (Interface specification, section Time),
  now from the base layers, so every spare cell of both levels is unused.
* The block's GDS, abstract, netlists and SPEF are new, and so are the partition's GDS,
  abstract and timing views. The block's abstract keeps release 1.4's outline, pins and
  supply straps, and the antenna values on its pins come from the new routing. The
  hand-off takes the top from its own layout (section Hand-off).
* The block's eight scan chains hold 29,262 flops, against 28,988 in release 1.5 (section
  Scan and test pins).
* The block's setup margin is +0.043 ns at the slow corner and its hold margin +0.084 ns
  at the fast corner (+0.178 and +0.091 ns in release 1.6), and the block draws 272.3 mW
  at the workload (268.8 mW). The partition's setup and hold margins are +0.303 and
  +0.123 ns (+0.088 and +0.126 ns), and each partition draws 56.5 mW (55.5 mW). The partition's routed
  utilization is 52.76% against the 52% target (section Open items).

Release 1.6
-----------

Release 1.6 is commit 051ba5e (runs W8 and H7). It changes the top in its metal layers alone,
on release 1.5's base layers, and carries release 1.5's partition unchanged:

* ``REVISION`` reads 0x00000101, metal revision 1 on base-layer revision 1. Software tells
  release 1.6 from release 1.5, which reads 0x00000100, by the metal field.
* The timebase ends a second at a count of 67,499,999 or more, where release 1.5 ended it
  only at 67,499,999. Software must still write counts below 67,500,000, and for those
  nothing changes. After a load of a larger count the seconds advance at the next sample
  time and the count restarts at 0, where release 1.5 kept the seconds still for up to
  63.6 s. T counts on by one, so it no longer equals seconds x 67,500,000 + count until a
  count below 67,500,000 is loaded. A packet that starts at the load's own sample time
  carries the loaded count in its fractional timestamp (Interface specification, section
  Time).
* The block's pins, pin order, outline, supply straps, ports, budgets and constraints are
  release 1.5's. Sign-off's frozen check of the change holds ports, pins, pin order and
  outline, and every cell of the base layers in its place. The partition's GDS, abstract,
  timing views, netlist and SPEF are release 1.5's.
* The hand-off comes from the changed top, so the block's GDS, netlist and SPEF and the
  trunk and enable reports are new, and its abstract is written again from the changed
  layout. Nine masks differ from release 1.5's, Metal1
  to Metal5 and Via1 to Via4, and TopMetal1, TopMetal2 and every front-end layer are
  unchanged (Specification, section Metal-only change of the timebase).
* The project's own checks on the changed top give flat timing, the trunk report and the
  enables within 2 ps of release 1.5's figures (runs C4 and W8). Sign-off's figures of the
  changed top are release 1.5's: setup +0.178 ns at slow, hold +0.091 ns at fast, scan
  shift +18.87 ns, power 268.8 mW and IR drop 0.141% (run W8).

Release 1.5
-----------

Release 1.5 is commit 95a450a (runs W7 and H6). It lays both
levels out anew as base layers that a later change can reuse in the metal layers alone, and
adds one register:

* ``REVISION`` at 0x000C reads 0x00000100, which is base-layer revision 1 in bits 15 to 8
  and metal revision 0 in bits 7 to 0. A write is ignored with OKAY, and the address no
  longer answers ERROR. Software can tell a metal revision of these base layers from the
  metal field (section Spare cells).
* Both levels carry clusters of spare cells, 35 in each partition and 62 in the top, with
  every spare cell named ``spare_*``. Eight spare ties stand beside the ties of the
  ``REVISION`` metal field. Section Spare cells lists them.
* Both levels are laid out anew on release 1.4's outline, pins and pin order, and
  sign-off's frozen check holds ports, pins, pin order and outline against release 1.4 at
  each level. The block's outline, pins, obstructions and supply straps in its abstract
  are unchanged, but the antenna values on its pins come from the new routing and differ
  from release 1.4's. The block's GDS, netlists, SPEF and timing views are new, and so are
  the partition's.
* The top's ``clk_pkt`` scan chains 4 to 6 now hold 4,815 flops each (5,279, 5,278 and
  3,811 in release 1.4), so a pattern takes 9% fewer shift cycles.
* The partition's configuration budgets are ``cfg_we`` 3.75 ns, ``cfg_addr`` 3.4 ns and
  ``cfg_wdata`` 5.05 ns (Interface specification, section Port budgets), and the
  hand-off's ``sdc/dbf_dish.func.sdc`` carries them. Anyone who times the partition alone
  should take these figures.
* The top's clock trees are new. The mean arrival at the top's registers, from which every
  port budget counts, is now 2.135 ns for ``clk_pkt`` at the slow corner (1.769 ns in
  release 1.4) and 0.950 ns at the fast corner (0.769 ns), so the packet neighbor's flops
  must be clocked about 0.37 ns later at slow than for release 1.4. ``hclk`` reaches the
  top's registers 0.394 ns after its pin at slow and 0.174 ns at fast (0.477 and
  0.213 ns). Section Figures lists every clock.
* The top's setup margin is +0.178 ns (+0.049 ns in release 1.4), and flat timing of the
  whole hierarchy gives setup +0.162 ns and hold +0.049 ns (+0.093 and +0.115 ns).
  The flat hold figure is on the block's own ``sD_axis_tdata`` inputs into the ingress
  registers at the fast corner, for example ``s3_axis_tdata[28]``. The new ``clk_pkt``
  tree reaches that register 1.001 ns after the pin (0.876 ns in release 1.4), and the
  input delay counts from the tree's mean arrival, which moved only from 0.820 to
  0.841 ns in flat timing. The same path had +0.265 ns in release 1.4. The neighbor's hold
  budget at the pins is unchanged.
* The block draws 268.8 mW at the workload (265.9 mW in release 1.4), and each partition
  55.5 mW (55.0 mW).

Release 1.4
-----------

Release 1.4 is commit 624c50c (runs W6 and H5). It changes the partition's
constraints, its layout and the two benches, and nothing at the block's pins:

* The partition's functional constraints give ``cfg_we`` an input budget of 3.45 ns and
  ``cfg_wdata`` 4.3 ns, the top's measured arrival plus 0.1 ns, where release 1.3 gave
  every ``clk_dsp`` input 2.963 ns (Interface specification, section Port budgets). The
  hand-off's ``sdc/dbf_dish.func.sdc`` carries them. Anyone who times the partition alone
  with its timing model should take these figures, not the 40% of the period.
* The partition is laid out anew with these budgets, its configuration input buffers
  beside their pins. Its GDS, timing views, netlist and SPEF are new, and its abstract
  keeps release 1.2's outline, pins and obstructions. The top's layout is rebuilt
  unchanged, so the block's abstract, pins and pin order are as before, and its GDS
  changes inside the four partitions.
* Ports, registers and behaviour at the ports are as in release 1.3. The Interface
  specification now also states how soon after a packet's last beat a counter read
  includes it (section Dish registers), and that a table read never changes the taps in
  use (section Configuration port).
* The top's setup margin is +0.049 ns (+0.029 ns in release 1.3), and flat timing of the
  whole hierarchy gives setup +0.093 ns and hold +0.115 ns (+0.010 and +0.083 ns).

Release 1.3
-----------

Release 1.3 is commit 08b1628 (runs W5 and H4). Its partition is signed off; its top
passes every check of sign-off but the mutant bar, which one mutant of the new logic
misses because the top's bench is held as released, so the block is not signed off (Runs,
Release 1.3). It changes the inside of the dish partition to save power, and nothing at
the block's pins:

* The block draws 266.2 mW at the workload against 321.2 mW in release 1.2 (sign-off's
  figure at the typical corner), each partition 55.0 mW against 68.8 mW.
* The hand-off of run H4 carries the new partition GDS and views, the block's netlists,
  SPEF and Liberty views made from them, and the trunk and enable reports of the same
  layouts.
* The partition is laid out anew on the same outline and pins. The block's abstract, pins,
  pin order, outline, supply straps and routing over the block stay release 1.2's, and the
  top's layout is rebuilt unchanged. The block's GDS changes inside the four partitions.
* The partition's timing views are new. The pins' antenna values in the partition's
  abstract come from its new routing; the block's own abstract is unchanged.
* Ports, registers and behaviour at the ports are as in release 1.2. The top's setup
  margin is now +0.029 ns (on ``cfg_wdata`` into dish 1), against +0.093 ns.

The sections below hold for release 1.10. Its block keeps release 1.4's outline, pins, pin
order and supply straps, which are also release 1.1's, and its abstract differs from
theirs only in the antenna values of its pins.

Release 1.2
-----------

Release 1.2 mends one design fault of release 1.1: after a ``TIME_LOAD`` that moved T by
exactly two sample times, each dish's FIR used x(s - 2) where the Specification (section
FIR) gives x(s - 1), for that one sample time (design review, finding F1). The change is
inside the dish partition, carried into release 1.1's routed partition as a functional
ECO. For the chip:

* The block's GDS changes inside the four partitions only. The block's abstract, pins,
  pin order, outline, supply straps and routing over the block are release 1.1's; the
  top's layout is rebuilt unchanged, byte for byte.
* The partition's timing views and the block's netlists and SPEF in the hand-off are new;
  the block's Liberty views are rewritten from them. The interface budgets and the port
  timing of the block are unchanged (section Figures).
* Ports, registers and behaviour at the ports are as in release 1.1, except that a time
  load of two now gives the specified history. Software that avoided a load of T + 2 on
  release 1.1 may drop that precaution.
* The partition's power at the workload is 68.8 mW (57.3 mW in release 1.1). The idle read
  cycle now reads its alignment buffer in every sample time, and the partition's workload
  run now has its delay ramps inside its stream, so that more of its reads are valid.

Outline and pins
================

The outline is one rectangle, with the core 4.80 um inside the west and east edges and
3.78 um inside the south and north edges. The east edge has no pins. Every signal pin is
0.2 um wide and reaches 1.0 um into the block from its edge, on Metal2 on the south and
north edges and on Metal3 on the west edge. The positions below were read from the abstract
that ``make handoff`` wrote from the layout of run W3. The top was rebuilt in release 1.1,
and every pin of its abstract is where release 1.0 had it; release 1.2 keeps release 1.1's
top layout byte for byte. Release 1.5 lays the top out anew, and the abstract written from
its layout has every pin, obstruction and supply strap exactly where release 1.4's has
them. Releases 1.8 and 1.9 lay the top out anew again, with every pin and supply strap
where release 1.4 has them.

=====  ======  ====  ==========================  ================  ============================================
Edge   Layer   Pins  Span from the south-west    Pitch             Order
                     corner
=====  ======  ====  ==========================  ================  ============================================
south  Metal2  377   x = 10.56 to 4412.64 um     11.52 to 12.0 um  the four input buses striped byte by byte,
                                                                   ``clk_pkt`` and ``rst_pkt_n`` between bytes
                                                                   3 and 4, then each input bus's ``tvalid``,
                                                                   ``tlast`` and ``tready``, then ``m_axis_*``
                                                                   at the east end
west   Metal3  118   y = 334.74 down to 5.04 um  2.52 to 2.94 um   ``clk_dsp``, ``rst_dsp_n``, ``hclk``,
                                                                   ``hresetn``, then the ``ahb_*`` inputs and
                                                                   outputs, from the north end down
north  Metal2  18    x = 2132.64 to 2290.56 um   9.12 to 9.6 um    ``scan_en``, ``test_mode``,
                                                                   ``scan_in[7:0]``, ``scan_out[7:0]``
=====  ======  ====  ==========================  ================  ============================================

The south edge follows the packet neighbor's own pin order. For byte k from 0 to 7 and
dish d from 0 to 3 it carries ``sD_axis_tdata`` bits 8k + 7 down to 8k and then
``sD_axis_tkeep[k]``, so the first pins from the west are ``s0_axis_tdata[7:0]``,
``s0_axis_tkeep[0]``, ``s1_axis_tdata[7:0]`` and so on. ``clk_pkt`` stands at
x = 1696.32 um and ``rst_pkt_n`` at 1708.32 um. The beam output bus begins with
``m_axis_tdata[7]`` at 3546.24 um and ends with ``m_axis_tvalid``, ``m_axis_tlast`` and
``m_axis_tready``, the last at 4412.64 um. The west pins stay beside the block's south
strip (its lower 336 um), with ``clk_dsp`` at their north end, y = 334.74 um. The order
pin by pin is ``pin_order.txt`` in the hand-off, written by ``flow/lychee_dbf/pin_order.py``.

Routing over the block
----------------------

The block routes its signals on Metal2 to TopMetal1 and uses TopMetal2 only for the
chip's power straps. Its abstract blocks every layer, Metal1 to TopMetal2, over the whole
outline, so no chip wire may cross the block and there are no feedthroughs. Chip wires
reach the signal pins from outside the outline, on the pin's layer. Every pin carries
antenna values in the abstract (gate area on inputs, diffusion area on outputs), except
the 26 AHB-Lite inputs that the block does not read (``ahb_haddr[31:15]``,
``ahb_htrans[0]``, ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock``).

The port budgets below assume that the packet neighbor abuts the south edge. The
fabric's AHB-Lite wiring to the west edge may be longer, and the constraints give those
outputs twice the load.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V typical). Its supply pins are
horizontal TopMetal2 straps, 4.0 um wide, across the core from x = 4.80 to 4418.88 um.
There are 53 of each net, 40 um apart, with ``VSS`` centred at y = 13.78 + 40k um and
``VDD`` at y = 23.78 + 40k um (k = 0 to 52), so each pair stands 6 um apart. These straps
are the chip's power over the block. The chip feeds them from its own TopMetal2, by
continuing them at the west and east ends or by landing on them from above. The outermost
straps lie 11.78 um inside the south edge and 18.58 um inside the north edge, so a chip
TopMetal2 line along those edges keeps the 5 um that the kit's rule TM2.bR asks beside
lines wider than 5 um.

Below TopMetal2 the grid is the block's own. The top joins its TopMetal1 straps (2.2 um,
a pair every 100.8 um) and the partitions' TopMetal1 supply pins to TopMetal2 wherever
they cross, and Metal5 and Metal1 carry the current on to the cells and to the SRAMs'
Metal4 pins (Specification, section Power grid).

The static drop limit is 3% per rail, and because the drops of the two levels add, it is
shared equally: 1.5% (18 mV at 1.2 V) for the partition from its TopMetal1 pins and 1.5%
for the top from its TopMetal2 pins. Sign-off measures each level with its pins held at
the supply along their whole length. The figures in section Figures therefore include no
drop in the chip's grid up to the TopMetal2 straps, nor along the straps themselves if
the chip feeds them only at their ends. That drop belongs to the chip's budget.

Clocks
======

The three clocks are mutually asynchronous, and the block needs no phase relation
between them. The constraints assume a 50% duty cycle and a clock pin driven as by an
``sg13g2_buf_4``. The setup uncertainty of each clock (3% of its period) and the hold
uncertainty of 0.05 ns are all that the block allows for the jitter that the chip
delivers at the pin.

===========  ====================  =============  ======================  ==============================
Clock        Source and pin        Period, func   Uncertainty, setup /    Ports timed on it
                                   / shift        hold
===========  ====================  =============  ======================  ==============================
``clk_dsp``  chip PLL, west edge,  7.407 / 40 ns  0.223 / 0.05 ns (1.2 /  scan chains 0 to 3
             Metal3                               0.05 in ``shift``)
``clk_pkt``  packet neighbor,      8.0 / 40 ns    0.24 / 0.05 ns (1.2 /   every ``sD_axis_*`` and
             south edge, Metal2                   0.05 in ``shift``)      ``m_axis_*`` port, scan chains
                                                                          4 to 6
``hclk``     fabric, west edge,    10.0 / 40 ns   0.30 / 0.05 ns (1.2 /   every ``ahb_*`` port, scan
             Metal3                               0.05 in ``shift``)      chain 7
===========  ====================  =============  ======================  ==============================

Every port budget counts from the mean arrival of its clock at the block's registers, so
the neighbor must clock its launching and capturing flops at the same time as the block
clocks its port registers. These mean arrivals are listed in section Figures for each
corner. ``clk_pkt``, for example, reaches the top's registers about 1.9 ns after its pin
at the slow corner, so the packet neighbor's flops on these buses must be clocked about
1.9 ns after the edge reaches the block's ``clk_pkt`` pin. The port registers
of each bus lie close to the mean (port skew in section Figures).

``clk_dsp`` reaches no data port in ``func`` apart from scan, but the chip's tree
balances its other ``clk_dsp`` loads against it. Inside the block it runs as a planned
trunk from the west pin to six regional clock gates, one for each partition, one for the
LMS engine and one for the packer, and every leaf behind them lands in one window. The
insertion delay from the ``clk_dsp`` pin to every flop and macro clock pin is listed at
both corners in section Figures, from the trunk report, which extracts the wires in
sign-off's RC corners (capacitance 12% up at slow and 12% down at fast).

Resets
======

``rst_dsp_n``, ``rst_pkt_n`` and ``hresetn`` are active low and independent. Each may be
asserted at any time, asynchronously, alone or with the others. ``rst_dsp_n`` and
``rst_pkt_n`` may be released in any order at any time relative to the clocks, and the
block synchronizes their release itself. ``hresetn`` must be released synchronously to
``hclk``, as AHB-Lite's HRESETn is, within the budget of the other AHB-Lite inputs
(section Interface budgets). Each assertion must last at least

* 320 ns in ``func``,
* 1.28 us in ``shift``,

which covers the longest handshake that a reset must clear across the clock domains
(Specification, section Minimum reset length). What each reset does at the ports, and how
soon after its release each interface takes a transfer, is in the Interface
specification, section Resets.

The chip need not time ``rst_dsp_n`` and ``rst_pkt_n`` against any clock. Inside the block
each path from them to their synchronizers is bounded to one period of its clock (40 ns in
``shift``), and hold is not checked on them. The chip must time ``hresetn`` like an
AHB-Lite input, because the AHB slave takes it directly so that a transfer can start in
the first ``hclk`` cycle after the release. Recovery and removal are checked there against
``hclk`` in every mode, with the AHB-Lite budget in ``func`` and ``atspeed`` and the
tester's in ``shift`` and ``capture`` (section Interface budgets). The paths from
``hresetn`` to its two synchronizers on ``clk_dsp`` are bounded to one period, 10 ns in
``func`` and 40 ns in ``shift``, without a hold check. In ``shift``, ``capture`` and
``atspeed`` the synchronizers are bypassed (``test_mode`` = 1) and the pins reach the
flops directly, so all three resets must stay inactive while any clock pulses, and a reset
edge needs one test period before the next pulse (section Test protocol). In both capture
modes each path from ``rst_dsp_n`` and ``rst_pkt_n``, and from ``hresetn`` into
``clk_dsp``, is bounded to 24 ns without a hold check. With ``test_mode`` = 1, ``hresetn``
also reaches ``clk_dsp`` flops directly: the configuration bridge's core side and the
answer registers of the AHB crossing, whose synchronizers it passes.

Interface budgets
=================

The neighbors must meet the following budgets at the block's pins. Each counts from the
mean clock arrival at the block's registers (section Clocks). The block uses the rest of
the period, and sign-off meets it with positive slack at both corners.

+-------------+------------------------+-------------+----------------------------+--------------------------+
| Interface   | Ports                  | Clock       | Neighbor's share of the    | Hold side                |
|             |                        |             | period                     |                          |
+=============+========================+=============+============================+==========================+
| input buses | ``sD_axis_tdata``,     | ``clk_pkt`` | the input arrives at most  | the input changes no     |
|             | ``tkeep``, ``tlast``,  |             | 3.2 ns after the edge      | earlier than the edge    |
|             | ``tvalid`` and         |             |                            |                          |
|             | ``m_axis_tready``      |             |                            |                          |
+-------------+------------------------+-------------+----------------------------+--------------------------+
| input ready | ``sD_axis_tready``     | ``clk_pkt`` | the output is needed 3.2   | the receiver's hold time |
|             |                        |             | ns before the next edge    | is at most 0 ns          |
+-------------+------------------------+-------------+----------------------------+--------------------------+
| beam output | ``m_axis_tdata``,      | ``clk_pkt`` | the output is needed 3.6   | the receiver's hold time |
|             | ``tkeep``, ``tlast``   |             | ns before the next edge    | is at most 0 ns          |
|             | and ``tvalid``         |             |                            |                          |
+-------------+------------------------+-------------+----------------------------+--------------------------+
| AHB-Lite    | every ``ahb_*`` input  | ``hclk``    | the input arrives at most  | the input changes no     |
|             | and ``hresetn``        |             | 5.0 ns after the edge      | earlier than the edge    |
+-------------+------------------------+-------------+----------------------------+--------------------------+
| AHB-Lite    | ``ahb_hreadyout``,     | ``hclk``    | the output is needed 5.0   | the receiver's hold time |
|             | ``ahb_hrdata`` and     |             | ns before the next edge    | is at most 0 ns          |
|             | ``ahb_hresp``          |             |                            |                          |
+-------------+------------------------+-------------+----------------------------+--------------------------+
| scan, func  | ``scan_in`` and        | the chain's | 40% of the chain clock's   | 0 ns, each way           |
|             | ``scan_out``           |             | period, each way           |                          |
+-------------+------------------------+-------------+----------------------------+--------------------------+
| shift,      | every signal port      | its own     | 16 ns of the 40 ns period, | 0 ns, each way           |
| capture     |                        |             | each way                   |                          |
+-------------+------------------------+-------------+----------------------------+--------------------------+
| atspeed     | every signal port      | its own     | as in ``func``             | as in ``func``           |
+-------------+------------------------+-------------+----------------------------+--------------------------+

Each output is specified into 10 fF (20 fF on the three AHB-Lite outputs), and each input
is driven as by an ``sg13g2_buf_4``. Every port that the block uses is buffered inside it. The
protocol rules that the neighbors must also follow are in the Interface specification,
sections Dish input buses, Beam output bus and AHB-Lite. Among them, each input bus must
alternate polarizations packet by packet, ``m_axis_tready`` may be low for at most 16 in
any 237 ``clk_pkt`` cycles, and an AHB-Lite transfer may take up to 64 ``hclk`` cycles.

Scan and test pins
==================

Every flop of the block is on one of eight scan chains, and each chain stays in one clock
domain. Each partition's four chains are joined into the top's chains of the same clock
through the partition ports, so the chip sees only the top's chains, on ``scan_in[i]``
and ``scan_out[i]``.

======  ===========  ==============================
Chain   Shift clock  Length in flops
======  ===========  ==============================
0 to 3  ``clk_dsp``  3,714, 3,714, 3,714 and 3,713
4 to 6  ``clk_pkt``  4,815, 4,815 and 4,814
7       ``hclk``     96
======  ===========  ==============================

The lengths are those of the scan shift simulation of release 1.9's routed netlists (run
C8), which shifted a pattern through every chain, and each agrees with the chain as the
flow stitched it. The 29,395 flops are the top's 6,679 and each partition's 5,679. Every flop is on a
chain, the spare flops included (62 in the top and 35 in each partition, section Spare
cells). In ``shift`` all three clock pins run at
25 MHz with ``scan_en`` = 1 and ``test_mode`` = 1. ``scan_en`` makes every flop shift and
forces the six regional clock gates on, and ``test_mode`` makes the reset synchronizers
pass the pin resets. In ``func`` both are 0. From release 1.7 two more modes time the
capture cycles, with ``test_mode`` = 1 and ``scan_en`` = 0: ``capture``, one pulse at the
40 ns test period, and ``atspeed``, a launch and a capture pulse at the domain's functional
period. The constraints hold both test pins constant in each mode, so no path from them is
timed; the section Test protocol gives the waits that cover them.

Test protocol
-------------

The block has no clock controller of its own, so the chip's test controller must drive
its pins in this order. Every step of it is assumed by the block's timing in ``shift``,
``capture`` and ``atspeed``.

#. Shift with ``scan_en`` = 1 and ``test_mode`` = 1, all three clocks at the 40 ns test
   period, then stop the clocks.
#. Set ``scan_en`` to 0, and wait one test period (40 ns) with every clock stopped.
#. Pulse the clock pin of one domain only (``clk_dsp``, ``clk_pkt`` or ``hclk``): one
   pulse at the test period in ``capture``, or, in ``atspeed``, a launch and a capture
   pulse at the domain's functional period (7.407, 8.0 or 10.0 ns) from the chip's clock
   source (launch on capture). The other two clock pins stay low. No two domains pulse in
   the same capture.
#. Stop the clock, wait one test period, set ``scan_en`` back to 1, and wait one more
   test period before the first shift pulse.

The three reset pins stay inactive while any clock pulses. A pattern that tests a reset
asserts and releases it with every clock stopped, and waits one test period after each
reset edge before the next pulse. ``test_mode`` stays 1 from the first shift to the last.

One domain at a time, because the domains' leaves lie apart: ``clk_dsp`` reaches its flops
about 4.8 ns after its pin at the slow corner, ``clk_pkt`` about 1.9 ns. Pulsed together,
every path between them would be a hold race of about 2.9 ns. With one domain pulsed the
launching flop of a crossing holds while the other domain captures, so the constraints
bound the crossings (40 ns in ``capture``, the functional bound in ``atspeed``) and check
no hold between domains. The waits after each ``scan_en`` and reset edge stand for the
paths that no mode times: ``scan_en`` reaches its last scan-enable pin within 24 ns at the
slow corner (a test period less the tester's 40%; figure in section Figures), and each
path from a reset pin without a hold check is bounded to 24 ns in both capture modes
(section Resets).

With ``scan_en`` = 0 the six regional clock gates follow their enables, which are scan
flops loaded by the shift, so a pattern can close a gate and its region keeps its values
through the capture. The staging-FIFO bank gates in each partition follow the FIFO push,
which the capture computes. The SRAM macros are clocked by the pulsed domain and timed as
registers.

The 16 SRAM macros have no test pins at the block's boundary. Inside the memory wrappers
every BIST input is tied inactive, the bit-write masks are tied to all ones, and ``A_DLY``
and ``B_DLY`` are tied to 1 as the macros' datasheet requires. The macros are not on the
scan chains. The pilot stores and the delay-phase tables can be written and read back
over AHB-Lite (Interface specification, section Registers), while the alignment buffers
and the beam buffers are reached only through the data path.

Spare cells
===========

From release 1.5 both levels carry clusters of spare cells, and the top a register that
reads the metal revision, so that a later change can be made in the metal layers alone on
the same base layers. The spares change nothing at the block's pins, budgets or ports, and
the register is the only change that software sees. Each cluster holds 14 small gates, two
antenna diodes, one scan flop with asynchronous reset and a tie pair, 226.8 um2 in all.
Every spare flop takes the clock of the flops around it and stands on a scan chain of that
clock like any other flop. How the clusters are placed and protected is in the
Specification, section Spare cells.

Release 1.10 keeps release 1.9's placement in the top, its partition keeps release 1.8's,
and neither has a metal-only change, so every spare cell is unused. These are the top's 1,062 spare cells (the clusters' own ties not counted), among
them 62 flops, and each partition's 595, among them 35 flops.

Revision register
-----------------

``REVISION`` at 0x000C reads 0x00000400 in releases 1.9 and 1.10. Release 1.8 read 0x00000300,
release 1.6 0x00000101 and release 1.5 0x00000100. A write is ignored with OKAY, and release 1.4 and earlier answered
this address with ERROR.

========  =====  ==================================================================
Bits      Value  Meaning
========  =====  ==================================================================
31 to 16  0      unused
15 to 8   4      base-layer revision, which changes only with new base layers (3 in
                 release 1.8, 1 in releases 1.5 and 1.6)
7 to 0    0      metal revision, which every metal-only change of either level on
                 these base layers increments (1 in release 1.6)
========  =====  ==================================================================

The metal field is set in the top's metal layers, one tie cell per bit, so software can
tell two metal revisions of one base apart. Base-layer revision 4 marks release 1.9's new
base layers of the top, whose partitions keep release 1.8's, and revision 3 marked release
1.8's, the first to carry release 1.6's end of the second in their logic. Release 1.10
keeps release 1.9's synthesized netlist and placement, but its pad cell ahead of the LMS
gate and the repairs after routing change the top's base layers in 57 cells. It still
reads revision 4, so software cannot tell releases 1.9 and 1.10 apart. The square
derivative reads revision 3 in releases 2.1 and 2.2 alike (2 in release 2.0). The register
is specified in the Interface specification, section REVISION.

Inventory
---------

The tables below are printed by ``scripts/spare_inventory.py`` from a level's final DEF
(``python3 scripts/spare_inventory.py build/dbf_dish/results/6_final.def``, and the same
for ``build/lychee_dbf/results/6_final.def``). The script places each cluster by the middle
of its cells, traces each spare flop's clock back to its port through the tree's buffers
and gates, and names the gates that it passes.

The partition is listed in its own coordinates (orientation R0), by thirds of its core from
west to east. Its interface pins are on its east edge, so in the block the east third of
every partition lies beside the spine. The partition's table was printed from the final
layout of release 1.8, which release 1.10 carries (run W22), and the top's from release
1.10's (run W23). The partition's spare flops behind a
gate stand behind the two bank gates of the staging FIFOs (Specification, section Bank
gates). In the block every partition's ``clk_dsp`` spare flops stand behind its regional
gate as well.

.. printed by scripts/spare_inventory.py from build/dbf_dish/results/6_final.def

===============================  ========  ====================  ====================  =======================
Region                           Clusters  Flops on ``clk_dsp``  Flops on ``clk_pkt``  Of these, behind a gate
===============================  ========  ====================  ====================  =======================
west third (x 5 to 654 um)       13        8                     5                     0
middle third (x 654 to 1303 um)  9         3                     6                     3
east third (x 1303 to 1952 um)   13        9                     4                     1
total                            35        20                    15                    4
===============================  ========  ====================  ====================  =======================

========================================  =====================
Clock gate                                Spare flops behind it
========================================  =====================
``u_ingress.u_engine0.u_staging.u_gate``  2
``u_ingress.u_engine1.u_staging.u_gate``  2
========================================  =====================

The top is listed in the block's coordinates, by the strip along the south edge and the
spine above it, which hold all of the top's rows.

.. printed by scripts/spare_inventory.py from build/lychee_dbf/results/6_final.def

============================================  ========  ====================  ====================  =================  =======================
Region                                        Clusters  Flops on ``clk_dsp``  Flops on ``clk_pkt``  Flops on ``hclk``  Of these, behind a gate
============================================  ========  ====================  ====================  =================  =======================
strip, west of the spine (x 5 to 1962 um)     17        11                    5                     1                  1
strip, under the spine (x 1962 to 2462 um)    3         2                     1                     0                  2
strip, east of the spine (x 2462 to 4419 um)  13        4                     9                     0                  4
spine, north of the strip (y 336 um up)       29        29                    0                     0                  19
total                                         62        46                    15                    1                  26
============================================  ========  ====================  ====================  =================  =======================

=============  =====================
Clock gate     Spare flops behind it
=============  =====================
``u_cg_lms``   21
``u_cg_pack``  5
=============  =====================

Each bit of the ``REVISION`` metal field is driven by a tie cell of its own, and a spare tie
of the other value, ``spare_revision_0`` to ``spare_revision_7``, stands beside it in the
strip west of the spine. All eight bits read 0 in release 1.9, so every tie in use is a low
tie and every spare a high tie. A metal-only change sets a bit by moving its connection
from the one to the other.

===  ===========================================================  ===================================  =============
Bit  Tie in use                                                   Spare tie                            Spare at (um)
===  ===========================================================  ===================================  =============
0    ``u_control.u_metal_revision0.g_cell.u_tie`` (sg13g2_tielo)  ``spare_revision_0`` (sg13g2_tiehi)  522.2, 179.6
1    ``u_control.u_metal_revision1.g_cell.u_tie`` (sg13g2_tielo)  ``spare_revision_1`` (sg13g2_tiehi)  557.8, 179.6
2    ``u_control.u_metal_revision2.g_cell.u_tie`` (sg13g2_tielo)  ``spare_revision_2`` (sg13g2_tiehi)  539.5, 172.0
3    ``u_control.u_metal_revision3.g_cell.u_tie`` (sg13g2_tielo)  ``spare_revision_3`` (sg13g2_tiehi)  577.4, 168.2
4    ``u_control.u_metal_revision4.g_cell.u_tie`` (sg13g2_tielo)  ``spare_revision_4`` (sg13g2_tiehi)  598.1, 172.0
5    ``u_control.u_metal_revision5.g_cell.u_tie`` (sg13g2_tielo)  ``spare_revision_5`` (sg13g2_tiehi)  601.4, 168.2
6    ``u_control.u_metal_revision6.g_cell.u_tie`` (sg13g2_tielo)  ``spare_revision_6`` (sg13g2_tiehi)  584.6, 168.2
7    ``u_control.u_metal_revision7.g_cell.u_tie`` (sg13g2_tielo)  ``spare_revision_7`` (sg13g2_tiehi)  589.4, 172.0
===  ===========================================================  ===================================  =============

Constraints by mode
===================

===========  ======================================  ====================================
Mode         Block (``lychee_dbf``)                  Partition (``dbf_dish``)
===========  ======================================  ====================================
``func``     ``constraints/lychee_dbf.func.sdc``     ``constraints/dbf_dish.func.sdc``
``shift``    ``constraints/lychee_dbf.shift.sdc``    ``constraints/dbf_dish.shift.sdc``
``capture``  ``constraints/lychee_dbf.capture.sdc``  ``constraints/dbf_dish.capture.sdc``
``atspeed``  ``constraints/lychee_dbf.atspeed.sdc``  ``constraints/dbf_dish.atspeed.sdc``
===========  ======================================  ====================================

``capture`` is ``shift`` with ``scan_en`` = 0: every clock at 40 ns, setup uncertainty 1.2
ns and hold 0.05 ns, the tester's 16 ns at every port each way. ``atspeed`` is ``func``
with ``test_mode`` = 1: the functional periods, uncertainties and port budgets. In both,
the reset pins are timed as in section Resets, and paths between clocks are bounded (40 ns
in ``capture``, the shorter period of the pair in ``atspeed``) with no hold check, as the
test protocol allows. At the partition the reset ports stay clocked inputs with their hold
checks, 16 ns in ``capture`` and the functional budgets in ``atspeed``, where
``test_mode`` makes them recovery and removal checks at every register of the partition.

The chip times the block with the block's files. The partition's files serve only to
time a partition alone, for example against its timing model. Each file sources the
sign-off command's ``sdc.tcl`` for ``at_mean_arrival``, which returns ``-clock NAME``
before a clock tree is built and adds the ``-reference_pin`` of the mean register arrival
once ``::clock_tree_built`` is set, so a flow without that file needs a procedure of the
same name. The files leave ``scan_en`` free only when the environment variable
``FLOW_FREE_TEST_PINS`` is set, as the block's own layout flow does.

Hand-off
========

``make handoff`` writes the hand-off folder (``build/handoff``, or the folder named by
``HANDOFF``) from the routed layouts of both levels, the top's in ``build/lychee_dbf`` and
the partition's in ``build/dbf_dish`` (``HANDOFF_TOP`` and ``HANDOFF_DISH`` name others).
``make handoff-check`` checks a hand-off folder as an integrator would read it. Neither
writes into the layouts' own folders. ``make handoff`` reads the top's layout as it stands,
so it never starts the top's flow or merges the top's GDS again. ``LEVEL`` below is
``lychee_dbf`` or ``dbf_dish``, ``CORNER`` is ``slow``, ``typ`` or ``fast``, and ``MODE`` is
``func``, ``shift``, ``capture`` or ``atspeed``.

===============================  ============================================================
File                             Contents
===============================  ============================================================
``gds/lychee_dbf.gds``           the block, with the four partitions and every SRAM merged
``gds/dbf_dish.gds``             the partition
``lef/lychee_dbf.lef``           the block's abstract, every layer blocked, antenna values on
                                 its pins
``lef/dbf_dish.lef``             the partition's abstract, the one the top was built with
``lib/dbf_dish_CORNER.lib``      the partition's timing model at the slow, typical and fast
                                 corner
``netlist/LEVEL.v``              the netlist of each level, written from its routed DEF
``spef/LEVEL_CORNER.spef``       the parasitics of each level at each corner
``sdc/LEVEL.MODE.sdc``           the constraints of each level in each mode
``pin_order.txt``                the block's pin order, edge by edge
``reports/trunk_report.rpt``     the ``clk_dsp`` trunk at both corners (exit criterion E1)
``reports/enable_report.rpt``    the regional gate enables (exit criterion E2)
``manifest.tsv``                 every file with its level, view, corner or mode, source
                                 database, checksum and notes
===============================  ============================================================

The SPEF files come from OpenROAD's extraction with the kit's rules, exactly as sign-off
extracts them. The rules hold one nominal model, so the slow corner takes the wire
capacitance 12% up and the fast corner 12% down, with the resistance unchanged. The files
match sign-off's own parasitics of runs S1 and S2 line for line. The block's SPEF sees
each partition as its abstract, and the partitions' own wires are in the partition's
SPEF, read under each instance (``read_spef -path u_dish0`` and so on) over the
partition's netlist. Timing of the block from the partition's Liberty is therefore an
estimate, and flat timing with both netlists and both SPEF files is the reference. Each
of the partition's Liberty views is written in a session of its own, from wires extracted
in that corner's RC as sign-off extracts them. Every
SRAM has slow, typical and fast Liberty in the kit, so no view rests on a typical-only
memory model. The manifest says the same for each file.

``make handoff-check`` runs OpenROAD once for each level, corner and mode. It reads the
block's abstract with the SRAMs' and the partition's abstracts, links the level's netlist
with the models of the corner (the partition's Liberty among them for the block), and
compares the pins of the block's and the partition's abstracts with the netlist and the
partition's Liberty. It then reads the corner's SPEF and the mode's SDC, and fails on any
error, any unmatched name and any warning about a missing object. On the hand-off of
release 1.4 (run H5, on the build of the whole sign-off run W6) it passed for both levels
at every corner and mode, as it did for every release since release 1.0 (run H1). With
``ahb_hresp`` misspelled in a copy of ``lychee_dbf.func.sdc``, it failed for that mode at
every corner and named the port (run H1). ``make handoff`` took 191 s and ``make
handoff-check`` 58 s in run H5. The block's abstract and the pin order in the hand-off of
run H5 are release 1.1's, since the top's layout is rebuilt byte for byte. Release 1.5 lays
the top out anew, so its abstract is written from the new layout. Its pins, pin order,
obstructions and supply straps are release 1.4's, and only the antenna values of its pins
change. Release 1.6's hand-off (run H7) takes the block's top from the layout of the
metal-only change and the partition from release 1.5's layout. ``make handoff`` took 223 s
and ``make handoff-check`` 57 s, and the check passed. Release 1.7's hand-off (run H8) adds the
``capture`` and ``atspeed`` SDCs of both levels; ``make handoff`` took 240 s and ``make
handoff-check`` 76 s, reading each level at every corner in all four modes, and the check
passed. Release 1.8's hand-off took both levels from their new layouts. Release 1.9's
(run H12) takes the top from its new layout and the partition from release 1.8's, which it
carries unchanged, and so does release 1.10's (run H14).

Open items
==========

Two items of the project's own checks stay open in release 1.10 and stand in
``signoff/pending``.

=========================  ===========================================  ==================================================
Item                       Pending key                                  Meaning for the chip
=========================  ===========================================  ==================================================
fast-corner gate arrival   ``trunk_report.fast_gate_arrival``           The six regional gates are reached at 0.821 to
                                                                        0.873 ns at the fast corner, before the 1.6 to
                                                                        2.0 ns window (1.875 to 1.951 ns at the slow
                                                                        corner), and no sooner than the 0.820 ns of
                                                                        release 1.8, which the trunk report holds.
                                                                        Every kit cell is 2.2 to 2.4 times faster
                                                                        there, wire 1.24 to 1.38 times, against the
                                                                        window's ratio of 1.25 (Specification, section
                                                                        Fast corner). The window is a budget inside the
                                                                        block. The gate enables close at both corners with
                                                                        margin, and the leaf insertion and skew are met,
                                                                        so the chip sees no timing fault. It means that
                                                                        exit criterion E1 is not fully met.
partition utilization      ``floorplan_figures.partition_utilization``  The partition's routed cells fill 52.76% of its
                                                                        core less the macros (51.3% placed), against the
                                                                        requirements' 52%. The delay catch-up of an
                                                                        absent dish adds about 9,800 um2 of cells inside
                                                                        release 1.4's outline. The partition passes
                                                                        sign-off on that outline, routing and DRC
                                                                        included, so the chip sees no change. It means
                                                                        that the utilization target is not met.
=========================  ===========================================  ==================================================

The row of the partition's port clocks (pending key ``dish_views.port_clock_arrival``)
compared the partition's port-register clock arrivals with those of releases 1.2 and 1.3,
because the top was kept from release 1.1 and timed against older partition views. Release
1.5 lays the top out anew on the partition that it carries, so that comparison retired with
its premise and the row is removed. The FIR history fault of release 1.1 (pending key
``dish_bench.time_step``) is mended in release 1.2, and release 1.3's bench fault of the
top's mutant bar (``lychee_dbf:mutants:all``) is answered by release 1.4's benches. Their
rows were removed earlier.

Figures
=======

The figures below are release 1.10's. Sign-off's come from run W22 for the partition, on
release 1.8's layout, and run W23 for the block, which sign-off times with the partition's
Liberty views. The trunk and enable reports are the project's own checks on the same
routed layouts (run C11), on both netlists and their wires extracted in sign-off's RC
corners.

====================================================  =================  =================  ==========
Figure                                                Slow corner        Fast corner        Source
====================================================  =================  =================  ==========
``clk_dsp`` insertion, every flop and macro pin       4.860 ns at most   2.102 ns at most   trunk
``clk_dsp`` skew, whole block                         0.161 ns           0.096 ns           trunk
``clk_dsp`` skew, within a partition                  0.130 ns           0.044 ns           trunk
regional gate clock pins (window 1.6 to 2.0 ns)       1.875 to 1.951 ns  0.821 to 0.873 ns  trunk
``clk_dsp`` mean arrival, top's own registers         4.764 ns           2.053 ns           sign-off
``clk_pkt`` mean arrival, top's own registers         1.884 ns           0.878 ns           sign-off
``hclk`` mean arrival, top's own registers            0.454 ns           0.199 ns           sign-off
setup slack in ``func``, block with partition views   +0.150 ns          +2.926 ns          sign-off
hold slack, block with partition views                +0.236 ns          +0.080 ns          sign-off
setup slack in ``func``, partition                    +0.303 ns          +1.327 ns          sign-off
hold slack, partition                                 +0.332 ns          +0.123 ns          sign-off
recovery in ``func``, worst of the block              +0.956 ns          +3.759 ns          sign-off
removal in ``func``, worst of the block               +0.722 ns          +0.240 ns          sign-off
gate enables, setup                                   +3.299 ns          not checked        enable
gate enables, hold                                    +3.009 ns          +1.248 ns          enable
setup slack in ``atspeed``, block / partition         +0.150 / +0.303    +2.926 / +1.327    sign-off
hold slack in ``atspeed``, block / partition          +0.236 / +0.332    +0.080 / +0.123    sign-off
setup slack in ``capture``, block / partition         +3.039 / +19.255   +6.037 / +21.379   sign-off
partition recovery in ``atspeed``, reset ports        +0.839 ns          +2.525 ns          sign-off
partition removal in ``atspeed``, reset ports         +0.482 ns          +0.172 ns          sign-off
====================================================  =================  =================  ==========

==============================================================  ================  ========
Figure                                                          Value             Source
==============================================================  ================  ========
port skew, registers on the port paths, worst corner            0.062 ns          sign-off
static IR drop of the partition, per rail, at the workload      0.050% (0.60 mV)  sign-off
static IR drop of the top, per rail, at the workload            0.109% (1.31 mV)  sign-off
power of the block with its four partitions, at the workload    274.1 mW          sign-off
``m_axis_tready`` low per 237 cycles, one burst a period        18 cycles         probe
``m_axis_tready`` low per 237 cycles, random bursts             20 cycles         probe
==============================================================  ================  ========

The partition's power in the block is that of the partition's own bench's workload,
56.5 mW each (55.5 mW in release 1.5). The partition has 39,194 synthesized cells and
738,655 um2 of cells, fill left out. The probe is ``make tolerance`` (run B14), 12 seeds of
each pattern on the top's bench, and the figures are the largest low times at which no
run lost a packet. ``make handoff`` copies the trunk and enable reports of the same
layouts into the hand-off's ``reports/``.

Release 1.9
-----------

Release 1.9's figures differ from release 1.10's only in the top's trunk and timing. Its
block had setup +0.166 / +2.926 ns in ``func`` and +3.032 / +6.034 ns in ``capture``
(run W19), with the gate clock pins at 1.804 to 1.950 ns (slow) and 0.791 to 0.873 ns
(fast), the LMS gate the earliest at the fast corner, and the enables' hold at +3.071 ns
at the slow corner in run C8.

Release 1.8
-----------

Release 1.8's figures differ from release 1.9's only in the top. Its block had setup
+0.043 / +2.412 ns and hold +0.261 / +0.084 ns (run W16), 272.3 mW and an IR drop of
0.112%, with the gate clock pins at 1.877 to 1.972 ns (slow) and 0.820 to 0.880 ns (fast)
in run C6.

Releases 1.5 to 1.7
-------------------

The figures below are from run W7 on release 1.5, whose partition release 1.6 carries
unchanged. On release 1.6's changed top the project's own checks (run C4) gave flat timing,
the trunk report and the enable report within 2 ps of them. Sign-off's figures of the
changed top, from run W8, are the same: setup +0.178 ns, hold +0.091 ns, power 268.8 mW,
IR drop 0.141%. Release 1.7's run W9 read the same in ``func`` and ``shift``; its figures
in ``capture`` and ``atspeed`` follow the table. Timing by sign-off times the block with the
partition's Liberty views; flat timing and the trunk and enable reports are the project's
own checks, on both netlists and their wires extracted in sign-off's RC corners.

====================================================  =================  =================  ==========
Figure                                                Slow corner        Fast corner        Source
====================================================  =================  =================  ==========
``clk_dsp`` insertion, every flop and macro pin       4.893 ns at most   2.147 ns at most   trunk
``clk_dsp`` skew, whole block                         0.235 ns           0.164 ns           trunk
``clk_dsp`` skew, within a partition                  0.106 ns           0.058 ns           trunk
regional gate clock pins (window 1.6 to 2.0 ns)       1.867 to 1.944 ns  0.821 to 0.869 ns  trunk
``clk_dsp`` mean arrival, top's own registers         4.765 ns           2.042 ns           sign-off
``clk_pkt`` mean arrival, top's own registers         2.135 ns           0.950 ns           sign-off
``hclk`` mean arrival, top's own registers            0.394 ns           0.174 ns           sign-off
setup slack in ``func``, block with partition views   +0.178 ns          +2.692 ns          sign-off
hold slack, block with partition views                +0.315 ns          +0.091 ns          sign-off
setup slack in ``func``, partition                    +0.088 ns          +1.324 ns          sign-off
hold slack, partition                                 +0.336 ns          +0.126 ns          sign-off
flat timing of the whole hierarchy, setup             +0.162 ns          +2.624 ns          flat
flat timing of the whole hierarchy, hold              +0.234 ns          +0.049 ns          flat
gate enables, setup                                   +2.669 ns          not checked        enable
gate enables, hold                                    +3.056 ns          +1.220 ns          enable
setup slack in ``atspeed``, block / partition         +0.178 / +0.088    +2.692 / +1.324    sign-off
hold slack in ``atspeed``, block / partition          +0.315 / +0.336    +0.091 / +0.126    sign-off
setup slack in ``capture``, block / partition         +16.557 / +19.068  +21.066 / +21.287  sign-off
partition recovery in ``atspeed``, reset ports        +0.492 ns          +2.592 ns          sign-off
partition removal in ``atspeed``, reset ports         +0.412 ns          +0.162 ns          sign-off
flat timing in ``atspeed``, setup / hold              +0.162 / +0.234    +2.624 / +0.049    flat
flat timing in ``capture``, setup / hold              +16.557 / +0.234   +21.066 / +0.049   flat
``scan_en`` latest arrival, rise / fall (24 ns)       3.658 / 3.458 ns   not checked        scan_en
====================================================  =================  =================  ==========

==============================================================  ================  ========
Figure                                                          Value             Source
==============================================================  ================  ========
port skew, registers on the port paths, worst corner            0.088 ns          sign-off
static IR drop of the partition, per rail, at the workload      0.054% (0.65 mV)  sign-off
static IR drop of the top, per rail, at the workload            0.141% (1.69 mV)  sign-off
power of the block with its four partitions, at the workload    268.8 mW          sign-off
==============================================================  ================  ========

The partition's power in the block is that of the partition's own bench's workload,
55.5 mW each (55.0 mW in release 1.4).
