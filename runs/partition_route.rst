Partition clock tree and routing
================================

Runs P4 and P5 of the run table take the partition from placement to GDS. P5 is the same
flow after the RTL fixes of the counter snapshot and the R7 framing.

The tree builder cannot aim at an insertion delay, so a chain of 13 ``sg13g2_buf_4`` at
the clk_dsp root, shared by every leaf, lifts the partition tree into the planned window
of 2.2 to 2.55 ns without adding skew. The tree runs with clusters of 8 (the kit's fanout
limit) and a skew bound of 0.2 ns, its trunk on Metal4 and Metal5. After the tree the
constraints are read again, so port budgets follow the built clock, and timing and hold
are repaired at both corners with a 0.1 ns hold margin. A second repair after routing was
added when hold into the table SRAM failed by 38 ps once the wires were extracted.

The first tree timed scan_en and test_mode, which the flow leaves free, as crossings from
the delayed clk_dsp root to clk_pkt: 2,895 false misses and about 3,000 wasted buffers. The
flow's own constraints now cut those paths through the test pins; sign-off holds the pins
by case analysis and never reads these lines.

=======================  =========  =========
figure                   P4         P5
=======================  =========  =========
clk_dsp setup, slow      +0.603 ns  +0.730 ns
clk_dsp hold, slow       +0.199 ns  +0.215 ns
clk_dsp hold, fast       +0.083 ns  +0.083 ns
clk_pkt setup, slow      +0.973 ns  +0.925 ns
clk_pkt hold, fast       +0.094 ns  +0.099 ns
clk_dsp tree, slow       2.27-2.43  2.20-2.40
clk_pkt tree, slow       0.70-0.89  0.68-0.87
router violations        0          0
utilization              51.7%      51.3%
=======================  =========  =========

Global route held back 0.65 of Metal2, 0.5 of Metal3 and 0.15 above and used 30% of the
capacity with no edge short of real tracks. Slack here is the flow's own, on extracted
wires with nominal RC; sign-off extracts again with the corner's RC.

P5's clk_dsp tree starts at 2.199 ns, one picosecond under the window's lower edge at
nominal RC. Sign-off's slow-corner extraction reads about 80 ps later, inside the window;
the trunk report gives the figure that counts.
