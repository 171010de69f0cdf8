Partition layout for release 1.3
================================

Release 1.3 lays the partition out anew from its new netlist, on release 1.2's outline
and pins, under release 1.2's top. This record follows the layout from the first run of
the whole flow to the one that release 1.3 uses, with the figures that decided each step.
Timing is from the flow's stage reports (slow corner, extracted wires) unless a row names
flat timing or sign-off. Runs L1 to L6 of the run table.

A new layout of release 1.2's netlist
-------------------------------------

The first run took release 1.2's RTL through the whole flow as it stood (run L1): setup
+0.353 ns, hold +0.072 ns at fast, and 70.66 mW in sign-off's power check against
release 1.2's 68.83 mW. The tree builder had changed its leaves since release 1.1 was
laid out: 371 leaf buffers of ``sg13g2_buf_4`` and ``sg13g2_buf_8`` with seven or eight
sinks each, where release 1.1's tree had 652 of ``sg13g2_buf_2`` with four, aimed at the
libraries' leaf edge of 84 ps. The clock group went from 11.60 to 13.34 mW.

Leaf edges
----------

At the clock tree stage, with the clocks' own activity, the builder's estimate of the
tree's power was:

========================================  ============  ============  ===============
tree builder setting                      leaf buffers  tree, mW      skew, ps
========================================  ============  ============  ===============
libraries' edge (84 ps), the flow's own   371 / 419     10.8          174 / 169
leaf edge 0.15 ns                         371 / 414     7.0           132 / 118
leaf edge 0.25 ns                         332 / 370     6.8           132 / 124
small buffers only (buf_1 to buf_4)       345 / 387     8.4           96 / 136
========================================  ============  ============  ===============

(leaf buffers and skew for ``clk_dsp`` / ``clk_pkt``; tree power at the slow corner.)
Past 0.15 ns the gain is small, so the flow takes 0.15 ns. Fewer and larger leaf buffers
were the first idea, but the builder's larger leaves cost more: the power is in the
leaves' own switching, and a leaf that drives eight pins at an 84 ps edge is a
``sg13g2_buf_8``.

Port arcs
---------

The top keeps release 1.2's layout, so the partition's port arcs must stay where release
1.2 had them (design review, P2). ``make check-dish-views`` compares the new views and
the clock arrival at every port register with release 1.2's, from both DEFs at slow and
fast. Three things moved them:

* The root delay of ``clk_dsp`` was aimed at the middle of the partition's window in
  steps of one buffer, about 0.1 ns. It now aims at release 1.2's mean arrival at the
  ``clk_dsp`` port registers (2.45 ns at slow with placement estimates, read from release
  1.2's database), resizes single chain buffers to land within 0.01 ns, and stops the
  run when the registers end more than 0.05 ns away.
* The bank gates made ``clk_pkt`` later. The staging FIFOs stand 1.7 mm from the
  ``clk_pkt`` pin, and the builder balances each gated branch against every free leaf,
  so the whole tree went from 0.79 to 1.10 ns and the receive FIFO's registers 0.2 ns
  past release 1.2's. Building the tree without the gates' delay (``-no_insertion_delay``)
  left the gated leaves 0.9 ns late and cost the SRAMs their early clock (setup +0.04 ns).
  The receive FIFO's 544 registers therefore leave the balanced tree after it is built: a
  buffer on the ``clk_pkt`` pin drives one net to all of them, the tree builder builds a
  subtree on that net alone (22 ps of skew), and a delay chain ahead of it is aimed at
  release 1.2's arrival. A first branch of our own, four levels cut by place, spread the
  registers over 0.08 ns and was dropped.
* Global placement put the port registers elsewhere, which moved the arcs by up to
  1.3 ns (``tap_data`` clock to output). The registers that a functional port reaches,
  985 of them, are now held where release 1.2 placed them through global placement, found
  by name in release 1.2's DEF after the rows are cut round the macros (a first attempt at
  the floorplan stage left the rows under the alignment buffers uncut, since the row
  cutter takes fixed cells for obstructions).

What remains: 182 of the 1,982 arrivals (991 port registers at two corners) lie 0.050 to
0.082 ns from release 1.2's, against 0.05 ns. Twelve holding registers of the table port
are up to 0.082 ns early at slow, and 168 registers of the receive FIFO up to 0.065 ns
early at fast. The receive FIFO's branch is mostly cells and release 1.2's tree had more
wire, so the two differ by about 0.06 ns between the corners, and no aim lands both
corners within 0.05 ns of release 1.2 with the branch's spread of about 0.03 ns. A third
attempt, a buffer added ahead of early leaves measured on placement estimates, moved the
wrong leaves because the estimates and the extracted wires disagree by up to 0.04 ns per
leaf, and was taken back. The arcs themselves move more, since the paths from the ports
to the registers are new (439 of them by more than 0.05 ns against the top); the top's
sign-off and flat timing judge them, and both pass (section Flat timing). This stays in
the pending list (``dish_views.port_clock_arrival``).

Flat timing
-----------

With the first layout that met the partition's own constraints, flat timing across both
levels failed at slow by 0.976 ns on 10 endpoints (run L5). A hold repair had turned the
input buffer of ``cfg_wdata[18]`` into a 1.37 ns delay cell, for the hold of the table's
data input behind it, which delayed every register on that port. Holding the port
buffers' cells fixed kept the delay cells out, but left the buffers at ``sg13g2_buf_1``
and failed by 1.020 ns on 264 endpoints, all into the configuration registers of the two
far dishes:

========================================================  ========  =========
path                                                      flat, ns  partition
========================================================  ========  =========
``u_bridge.target_wdata[4]`` to ``u_dish1`` holding reg   -1.020    met
``u_bridge.target_we`` to ``u_dish1`` ``cfg_rdata[21]``   -0.72     met
========================================================  ========  =========

The top's configuration bus reaches the far partitions about 5.1 ns after the partitions'
mean clock, where the constraints' budget gives it 2.963 ns, so the partition's own
timing met while its input paths took 2.7 ns. Release 1.2's layout happened to have them
near 1.5 ns. The flow's own
repairs now read the configuration inputs with the top's real arrival: 4.1 ns on
``cfg_req`` and ``cfg_addr``, 5.0 ns on ``cfg_we`` and ``cfg_wdata`` (the constraints and
sign-off keep 2.963 ns). A single 5.2 ns on all four made the repair fail its own target
by 0.83 ns on the read-back path and cost the FIR-to-weighting paths 0.27 ns.

==========================  =============  ===============  ==============
layout                      partition, ns  flat, slow, ns   flat hold, ns
==========================  =============  ===============  ==============
first that met its own      +0.585         -0.976           +0.093
port buffers held           +0.560         -1.020           +0.092
cfg inputs at 4.1 ns        +0.058         -0.843           +0.087
cfg inputs at 5.2 ns        -0.273         -0.343           +0.088
4.1 and 5.0 ns              +0.257         +0.010           +0.083
==========================  =============  ===============  ==============

The abstract
------------

The new abstract equals release 1.2's in outline, pins, layers and obstructions. Its pins'
antenna values come from the partition's own routing to each pin, which a new layout
changes: 1,970 of its 2,904 antenna lines differ. ``check-dish-abstract`` compares the rest
byte for byte and counts those; the antenna checks of the top's merged layout (sign-off's
``antenna`` and DRC on the whole block) judge the block with the new partition.
