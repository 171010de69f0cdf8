Top clock trunk and routing
===========================

Runs T3 and T4 of the run table take the top from placement to a merged GDS with the
planned clk_dsp trunk. T4 is the record's final state; T3 was the first trunk.

Trunk
-----

A buffer at the clk_dsp port drives a trunk of ``sg13g2_buf_16`` about every 400 um,
west to east along the strip under the south partitions, up the spine to the hub and on
to the LMS gate, and east to the packer gate between the beam buffers. Trunk nets carry a
double-width, double-spacing rule on Metal5 and TopMetal1 and are kept from repair. A hub
buffer drives the four dish gates alone, which sit 210 um in from their partition's clock
pin so that this wire is the gate's load. The ungated leaves (control and AHB in the west,
hub, bridge and the enables in the spine, the egress in the east) hang on three taps of the
trunk, and the tree builder works only below the taps and the gates. Each branch is padded
at its root after the tree, then trimmed again on global routes and once more on extracted
wires.

T3 used ``sg13g2_buf_8``. The trunk nets extract with about 50% more capacitance than any
estimate, and the dish gates came out at 2.0 to 2.2 ns on extracted wires, over the 2.0 ns
bound; T4 uses ``buf_16`` and the routed trim.

===========================  ===============  ==================
figure, slow corner          T4               target
===========================  ===============  ==================
dish gates, clock pin        1.898-1.899 ns   1.6-2.0 (1.8-1.95)
LMS gate                     1.837 ns         1.6-2.0
packer gate                  1.915 ns         1.6-2.0
dish gate spread             0.001 ns         0.15 at most
gate cell                    0.276-0.322 ns   0.3-0.4 (plan)
leaves, every region         4.410-4.713 ns   4.2-4.85
block skew                   0.303 ns         0.7 at most
gates at the fast corner     0.79-0.83 ns     1.6 (cannot hold, review R9)
===========================  ===============  ==================

Timing and routing
------------------

Holding test_mode at 0 in the flow as sign-off does removed 6,500 false failing ends and
1,751 buffers that its free input delay had caused on every reset pin. A clk_pkt to hclk
bound was added for the AHB slave's synchronizer of the packet-side reset.

=========  ===============  ===================  ================
stage      clk_dsp setup    clk_dsp hold (fast)  clk_pkt setup
=========  ===============  ===================  ================
4_cts      -0.043 ns        +0.073 ns            +1.119 ns
5_1_grt    +0.056 ns        +0.104 ns            +0.686 ns
6_final    +0.166 ns        +0.107 ns            +0.572 ns
=========  ===============  ===================  ================

Global route left no gcell edge short of real tracks (971 tracks over the derated
capacity, 105% at the hub). Detailed routing ended with 0 violations. Sign-off's timing
and layout groups then passed every check but one: antenna ratios of 207 and 240 (limit
200) on two partition input nets, on a long Metal4 wire from a repair buffer whose diode
joins only above it. The flow's own antenna check found none on the same layout.
