Placement at both levels
========================

Runs P3, T1 and T2 of the run table. Slow corner, 5% derates, the specification's
uncertainty, scan flops swapped in, ideal clocks, wires estimated from placement.

Partition
---------

P3 placed the TAPS = 2 netlist on an outline re-derived from its synthesized area:
576,200 um2 of cells, 80,600 um2 more for scan flops (14.5 um2 each in the kit), about 6%
for placement repair and 30,000 um2 for the clock tree give about 728,000 um2, which at 52%
plus 285,700 um2 of macros is a core of 1.686 mm2. The outline is 1956.96 x 873.18 um.

===========  ==============  ========================================================
clock        setup slack     worst path
===========  ==============  ========================================================
clk_dsp      +0.409 ns       ``u_buffer0`` read data to ``u_reader.u_port0.main_data``
clk_pkt      +0.995 ns       parser ``seconds_part_a`` to ``seconds_product[31]``
===========  ==============  ========================================================

The worst clk_dsp paths all start at an alignment buffer's read data, whose
clock-to-output is 5.54 ns with the derate. Placed utilization was 49.8%.

Top
---

T1 placed the top with the partition's placed views: clk_dsp slack +0.158 ns, but a
trial global route overflowed by 45,600 on the vertical layers in the spine and the strip.
The congestion map showed regular stripes every 60 um: the top's Metal5 straps sat on
the Metal1 rails and were joined to them along their whole length, which built a wall of
vias across Metal2 to Metal4 that every vertical bus had to cross, and the TopMetal1 straps
(3.2 um at 50.4 um) took 40% of that layer.

T2 moved the Metal5 straps to mid-row, joined only to TopMetal1, thinned TopMetal1 to
2.2 um at 100.8 um, placed pilot store 0 above the north partitions' pins, and held the
packer and egress east of the spine.

=====  =================================  ========  ========  ========  =======  =======
run    change                             Metal2    Metal4    TopMet1   other    total
=====  =================================  ========  ========  ========  =======  =======
T1     first placement                    13,312    19,773    12,127    377      45,589
T2a    grid only, same placement          1,594     1,733     2,257     80       5,664
T2     grid, pilot store, packer region   0         2         6         305      313
=====  =================================  ========  ========  ========  =======  =======

Overflow is counted with 0.3 of Metal2 to Metal5 and 0.15 of TopMetal1 held back (0 at
the platform's 0.05). Tried and dropped, each judged at global route: spreading the VDD
and VSS straps apart (no change), a placement density limit at the spine's mouth (no
change), and the ingress registers beside their pins (overflow rose to 4,600). T2's placed
slack: clk_dsp +0.162 ns (pilot store 0 read data), clk_pkt +0.667 ns, hclk +1.978 ns.

Not run here: clock trees, hold repair, detailed routing.
