The top's clk_pkt tree in release 1.5
=====================================

Release 1.5's top clocks its own ``clk_pkt`` registers 0.366 ns later than release 1.4's
at the slow corner (mean 2.135 against 1.769 ns) and 0.181 ns later at the fast corner, and
flat hold on ``s*_axis_tdata`` into the ingress registers fell to +0.049 ns (Runs, Release
1.5, section Before and after). The release note took the 17 spare flops on ``clk_pkt`` for
the likely cause without looking at the tree. This record looks at the trees of both
releases.

The spare flops did not make the tree deeper, and neither did the larger count of sinks:
every register of the top is 11 cells from the port in both releases. The tree builder
clocks the top's registers 0.06 to 0.13 ns after the partitions' latest internal
``clk_pkt`` leaf, which it takes from the partition view and adds to its own arrival at
the partition pins. Release 1.4's top is release 1.1's layout and its tree was built on
release 1.1's partition view, whose latest ``clk_pkt`` leaf is 0.155 ns earlier than that
of release 1.5's view. The builder also reached the partition pins 0.095 ns later in
release 1.5, through a first branch point that it put at the hub among the partition pins,
with the whole register subtree hanging below it. No layout is changed in this release.

How the figures were taken
--------------------------

``scripts/clock_tree_depth.tcl`` walks the tree of one clock from its port in a routed DEF,
through buffers, inverters, delay cells and clock gates, to every other input pin on it
(the sinks), and times it with OpenSTA in OpenROAD on extracted parasitics. It writes every
sink and every tree cell with its level, place and arrival to two tables, and prints the
summary lines quoted below. Arrivals are those of the rising clock edge at the port, driven
by an ``sg13g2_buf_4`` as in the functional constraints, with 5% derates, taken midway
between early and late. The parasitics are the own checks' extraction of runs W6 and W7
(capacitance x1.12 at slow and x0.88 at fast, as sign-off), so the top's figures match
the release note's. For the top, at each corner, with ``B`` the build folder of run W6
(release 1.4) or W7 (release 1.5)::

  TREE_CORNER=slow TREE_OUT=/tmp/clock_tree/top \
  TREE_DEF=$B/lychee_dbf/results/6_final.def \
  TREE_PARTITION_LEF=$B/dbf_dish/views/dbf_dish.lef \
  TREE_PARTITION_LIB=$B/dbf_dish/views/dbf_dish_slow.lib \
  TREE_SPEF=$B/signoff_checks/lychee_dbf/slow.spef \
  openroad -exit -no_init -threads 4 scripts/clock_tree_depth.tcl

The partition is read the same way from ``$B/dbf_dish/results/6_final.def`` and
``$B/signoff_checks/dbf_dish/slow.spef``, without the partition variables. Each run takes
about 15 seconds. The script stops with an error when a file is missing or when the
parasitics miss part of the layout (it refused release 1.4's parasitics on release 1.5's
DEF).

Besides these we read the clock tree stage's logs of runs W6 and W7 (the builder's own
latency figures on its placement estimate, and which partition views it read), the
``clk_pkt`` pin of the partition views (``min_clock_tree_path`` and
``max_clock_tree_path``), and the spare placement's log. We also ran the top's clock tree
stage five more times on copies of W7's placed database, with the committed flow and
``make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/lychee_dbf/config.mk ... do-4_1_cts``,
the layout tool's variables from ``tools/tools.mk`` and an empty post-tree step, so that
only the builder ran. Where the spare flops were to be left out, an odb script first took
their clock pins off ``clk_pkt`` in the copy. The rebuild of W7 as it is gave the
builder's figures of W7's own stage to the picosecond. The mean arrival at the partitions'
own ``clk_pkt`` leaves in the whole block comes from a flat session on the own checks'
netlists and parasitics, in the way ``scripts/signoff_checks/flat.tcl`` loads them.

Both trees
----------

Slow corner unless stated. The partition pins' arrivals exclude the partition's own tree.

==============================================  ================================  ================================
figure                                          release 1.4 (W6)                  release 1.5 (W7)
==============================================  ================================  ================================
sinks                                           2,650: 2,644 flops, 2 beam        2,667: 2,644 flops, 17 spare
                                                buffer read clocks, 4 partition   flops, 2 beam buffer read
                                                pins                              clocks, 4 partition pins
tree cells / leaves                             442 / 337                         434 / 339
sinks per leaf                                  8 on 326, 7 on 4, 6 on 1, 2 on    8 on 332, 5 on 1, 1 on 6
                                                2, 1 on 4
levels from the port to a flop                  11 (2 flops at 12)                11
levels to a partition pin                       5                                 4
first branch point (partitions and              ``inv_16`` at (2542.8, 315.6)     ``inv_16`` at (2217.4, 1003.6)
registers part)                                 um in the strip, 1,162 um of      um at the hub, 1,872 um of
                                                wire from the port, 0.318 ns      wire from the port, 0.630 ns
partition pins                                  0.771 to 0.781 ns                 0.804 to 0.819 ns
flops                                           1.714 to 1.810 ns, mean 1.769     2.086 to 2.169 ns, mean 2.135
flops, fast                                     0.741 to 0.796 ns, mean 0.769     0.917 to 0.969 ns, mean 0.950
ingress registers (300 flops), fast             0.758 to 0.796 ns, mean 0.782     0.935 to 0.960 ns, mean 0.950
latest flops                                    ``u_egress.entry_seconds``,       ``u_egress.fifo_word``, leaf
                                                leaf 68, 1.810 ns                 224, 2.169 ns
partition view used for the tree                release 1.1's                     release 1.5's
its latest ``clk_pkt`` leaf, 0.1 ns edge        0.998 ns                          1.153 ns
builder's figures: partition pins,              0.600 / 1.675 ns                  0.695 / 1.975 ns
latest register
partitions' own ``clk_pkt`` leaves in the       1.885 ns                          1.929 ns
block, mean (flat)
==============================================  ================================  ================================

The script's summary at the slow corner, release 1.4 first::

  SINKS flop       2644  levels 11:2642 12:2  arrival 1.714 to 1.810 ns, mean 1.769
  SINKS macro         2  levels 11:2  arrival 1.704 to 1.709 ns, mean 1.707
  SINKS partition     4  levels 5:4  arrival 0.771 to 0.781 ns, mean 0.776
  LEAVES 337 of 442 tree cells, sinks per leaf 1:4 2:2 6:1 7:4 8:326
  ROOT flop clkbuf_2_0_0_clk_pkt, level 3, sg13g2_inv_16 at 2542.8 315.6 um, 1162 um of wire from the port, arrival 0.318 ns
  ROOT partition clkbuf_2_0_0_clk_pkt, level 3, sg13g2_inv_16 at 2542.8 315.6 um, 1162 um of wire from the port, arrival 0.318 ns

  SINKS flop       2644  levels 11:2644  arrival 2.086 to 2.169 ns, mean 2.135
  SINKS spare        17  levels 11:17  arrival 2.114 to 2.153 ns, mean 2.130
  SINKS macro         2  levels 11:2  arrival 2.080 to 2.084 ns, mean 2.082
  SINKS partition     4  levels 4:4  arrival 0.804 to 0.819 ns, mean 0.811
  LEAVES 339 of 434 tree cells, sinks per leaf 1:6 5:1 8:332
  ROOT flop clkbuf_4_0_0_clk_pkt, level 5, sg13g2_buf_16 at 2767.9 315.6 um, 3110 um of wire from the port, arrival 1.000 ns
  ROOT partition clkbuf_2_0__f_clk_pkt, level 3, sg13g2_inv_16 at 2217.4 1003.6 um, 1872 um of wire from the port, arrival 0.630 ns

The count of sinks cannot have added a level. The tree has one level more for each
eightfold growth of its leaves, and 337 and 339 leaves both lie between 8^2 and 8^3, as
2,650 and 2,667 sinks lie between 8^3 and 8^4. The depth in cells is the same.

Where the time goes
-------------------

The path from the port to the latest flop, level by level. The distance is Manhattan,
from the driver's centre::

  level  release 1.4: cell, distance, arrival        release 1.5: cell, distance, arrival   later by
   1     inv_8     6 um   0.106 ns                    inv_8    179 um   0.156 ns              0.050
   2     inv_16  498 um   0.210 ns                    inv_8    892 um   0.384 ns              0.174
   3     inv_16  658 um   0.318 ns                    inv_16   801 um   0.630 ns              0.312
   4     buf_16  116 um   0.492 ns                    inv_4   1102 um   0.818 ns              0.326
   5     inv_4   763 um   0.721 ns                    buf_16   137 um   1.000 ns              0.279
   6     buf_8   287 um   0.927 ns                    buf_16   737 um   1.209 ns              0.282
   7     buf_2   339 um   1.077 ns                    buf_16   474 um   1.389 ns              0.312
   8     buf_2    15 um   1.230 ns                    buf_2    190 um   1.588 ns              0.358
   9     buf_16   47 um   1.384 ns                    buf_16    29 um   1.740 ns              0.356
  10     buf_4   122 um   1.595 ns                    buf_4     77 um   1.949 ns              0.354
  11     buf_4    70 um   1.808 ns                    buf_4     35 um   2.167 ns              0.359

Almost all of the difference, 0.312 of 0.359 ns on this path, is made in the first three
stages. Release 1.5's tree climbs from the
port on the south edge to a branch point at the hub, from which one ``inv_16`` per
partition drives its pin and one ``inv_4`` takes the whole register subtree 1,102 um back
down to the strip. Release 1.4's tree stays in the strip up to its branch point and sends
two branches up the spine to the pins. Below level 3 the eight stages take 1.490 ns in
release 1.4 and 1.537 ns in release 1.5. The mean arrival over all cells of each level
tells the same (0.318 against 0.630 ns at level 3, 1.766 against 2.132 ns at level 11).

The spare flops
---------------

All 17 are sinks at level 11, clocked at 2.114 to 2.153 ns against the flops' mean of
2.135 ns. Thirteen sit 7 to 41 um from their leaf, among seven functional flops of the
ingress or egress, like any other sink. Four at the west end of the strip, where
``clk_pkt`` flops are few, lie far from their leaf:

==============  ==============  ================  =========  ==========  =============  ========
spare flop      place (um)      leaf (cell)       sinks on   from the    from the       arrival
                                                  the leaf   leaf (um)   leaf's other   (ns)
                                                                         sinks (um)
==============  ==============  ================  =========  ==========  =============  ========
spare_2_flop    744.2, 5.7      4 (``buf_16``)    5          661.9       203 to 355     2.128
spare_19_flop   916.6, 175.8    4 (``buf_16``)    5          417.8       121 to 353     2.124
spare_3_flop    1099.4, 5.7     4 (``buf_16``)    5          306.7       353 to 379     2.118
spare_4_flop    1467.6, 5.7     5 (``buf_8``)     8          230.0       264 to 295     2.114
==============  ==============  ================  =========  ==========  =============  ========

Leaf 4 carries the three spare flops and the two ``u_reset.u_sync_pkt`` stages, 116 fF of
wire, and leaf 5 seven flops of ``u_ingress0`` and 51 fF. These are the longest register
leaves of either tree (release 1.4's longest reached 205 um), but the builder sized and
balanced them. The four arrive 0.007 to 0.021 ns before the flops' mean, and the latest
flops are the egress's at the east end, on leaves without a spare.

The builder's target
--------------------

In both releases and in the five rebuilds, the builder puts the latest register 0.06 to
0.13 ns after the partition pins' arrival plus the view's latest internal ``clk_pkt``
leaf. The rebuilds change the view or take the spare flops off ``clk_pkt`` on W7's
placement. Figures are the builder's own, on its placement estimate, at slow:

============================  =========  ======  ==========  =========  ===========  ========
tree                          partition  spare   partition   latest     pins plus    register
                              view       flops   pins (ns)   register   view's leaf  after it
                                                             (ns)       (ns)         (ns)
============================  =========  ======  ==========  =========  ===========  ========
W6 (release 1.1's placement)  1.1        none    0.600       1.675      1.598        0.077
W7, and its rebuild           1.5        17      0.695       1.975      1.848        0.127
rebuild                       1.5        none    0.929       2.148      2.082        0.066
rebuild                       1.1        17      0.829       1.948      1.827        0.121
rebuild                       1.4        17      0.652       1.753      1.694        0.059
rebuild                       1.1        none    0.833       1.907      1.831        0.076
============================  =========  ======  ==========  =========  ===========  ========

The views' latest ``clk_pkt`` leaf at a 0.1 ns edge is 0.998 ns for release 1.1, 1.042 ns
for release 1.4 and 1.153 ns for release 1.5. Taking the 17 spare flops away made the tree
0.173 ns later, not earlier. The pins' arrival is not held by the builder. On one
placement it moved from 0.652 to 0.929 ns with the view or the spare flops, and the
registers followed it. Between W6 and W7 the builder's latest register moved 0.300 ns, of
which 0.155 ns is the later view, 0.095 ns the later pins and 0.050 ns the larger gap
after them. Routing and sign-off's extraction then added 0.135 ns (W6) and 0.194 ns (W7)
to the latest register. Release 1.5's registers have 3,110 um of wire in series before
their own subtree begins, against 1,162 um in release 1.4 before its registers part from
the pins. We did not separate what routing and extraction each added.

In the whole block, W7's registers sit 0.206 ns after the mean of the partitions' own
``clk_pkt`` leaves (2.135 against 1.929 ns), where W6's sat 0.116 ns before them (1.769
against 1.885 ns, since W6's partitions are release 1.4's and its tree was built on
release 1.1's view). The builder aims at the view's latest leaf, not at the partitions'
mean. Against the middle of the view's earliest and latest leaf, the gaps in the table
above would spread over 0.125 to 0.241 ns instead of 0.059 to 0.127 ns.

The partition's own tree
------------------------

The same script on the partition alone (its ``clk_pkt`` pin driven by an ``sg13g2_buf_4``)
shows how the view's latest leaf moved. Levels count the bank gate as a cell:

==========================  ================================  ================================
figure                      release 1.4 (W6)                  release 1.5 (W7)
==========================  ================================  ================================
sinks                       2,931 flops, 2 macro clocks       2,931 flops, 15 spare flops (7
                                                              behind the bank gates), 2 macro
                                                              clocks
levels                      7, 8, and 10 behind the gates     the same
leaves                      401                               423
flops                       1.120 to 1.266 ns, mean 1.232     1.202 to 1.364 ns, mean 1.279
latest                      staging FIFO entries, behind a    parser (``u_ingress.u_parser``),
                            gate, 1.266 ns                    ungated, 1.364 ns
spare flops                 none                              1.205 to 1.357 ns
==========================  ================================  ================================

The latest leaf moved 0.098 ns and the mean 0.047 ns. The partition's latest flops are the
parser's, not spare flops. Every spare flop that shares a leaf arrives with the other
sinks of that leaf, and three spare flops have a leaf of their own. Release 1.1's
partition was not measured this way. Both partition trees also hold clock buffers that
drive nothing, three in release 1.4 and one in release 1.5 (``clkbuf_5_18__f_clk_pkt``, an
``sg13g2_buf_8``); they were left as found.

What was not looked at
----------------------

* Why the builder put release 1.5's first branch point at the hub, and why the pins'
  arrival moves by up to 0.28 ns between rebuilds. The builder's choices were read from the
  trees it built, not from its workings.
* Why the partition's latest ``clk_pkt`` leaf is 0.1 ns later in release 1.5 than in
  release 1.4, and release 1.1's partition tree, of which only the view was read.
* The hold path itself. In this timing the ingress registers sit at the tree's mean at the
  fast corner in both releases (0.782 against 0.769 ns, 0.950 against 0.950 ns). The
  release note's figures for them (0.876 and 1.001 ns, and 0.820 and 0.841 ns for the
  ports' clock) were not reproduced, and flat hold was not timed again, so the link from
  the deeper tree to the hold figure was not traced.
* ``hclk`` and the ``clk_dsp`` subtrees below the taps and gates.
* The rebuilds stop after the builder, so their figures are placement estimates only; none
  was routed or signed off, and their folders are scratch.
* The flat mean of the partitions' leaves comes from a scratch session that is not kept.
* The Specification's table of spare flops gives 15 on ``clk_pkt`` in the top and 16 in the
  partition; the final layouts of W7 have 17 and 15, as the placement log also counts.
