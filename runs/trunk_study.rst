Clock trunk at the fast corner
==============================

Exit criterion E1 asks for the clock pin of each of the six regional gates to be reached
1.6 to 2.0 ns after the ``clk_dsp`` root at both corners. The frozen top (run T5) reaches
them at 1.790 to 1.907 ns slow and 0.826 to 0.894 ns fast. The specification (section
Clock trunk and budgets, Fast corner) argues from the cells alone that no trunk can meet
the window at both corners (Design review, R9). These runs test that argument three ways:
the present buffer trunk aimed high in the slow window, the corner ratio of every element a
trunk can be built from, and a trunk built from the least corner-sensitive of them.

Every layout here is a copy. Each run starts from the frozen top's placed database
(``3_place.odb`` of T5) and goes through the clock tree, global route, detailed route and
the final database, in the same flow as the top, with copied and changed flow scripts, at
4 threads. The partitions are the frozen layout of run P6. No run touched the frozen top or
partition.

How the figures were taken
--------------------------

All gate, leaf and skew figures come from the trunk report (``make check-trunk_report``)
on each run's final DEF, run from a copy of the check scripts. It extracts the layout once
with the kit's nominal rules and times both corners on that one extraction. Sign-off
extracts with the same rules but multiplies every capacitance by 1.12 at the slow corner
and by 0.88 at the fast one, and leaves resistance alone. We therefore ran the report a
second time with sign-off's scaling ("sign-off RC" below). Slews were read flat at every
``clk_dsp`` register clock pin, the six gates' clock pins included, and at every clock
network pin, at the slow, typical and fast corners.

The element ratios come from ``scripts/trunk_corner_ratio.py``. It lays out chains of
each element in one small layout, extracts them with the rules sign-off uses, and times
them in OpenSTA with the slow and fast libraries, each chain driving identical copies of
itself so that its input slew is its own output slew.

Element ratios
--------------

Lines from ``python3 scripts/trunk_corner_ratio.py`` follow. Each figure is the delay of
one stage. The ratio is slow over fast in sign-off's corners, and "nominal" is the same on
the trunk report's single extraction. The wire columns give the part from the driver's
output pin to the next input pin::

    element                       slow ns  fast ns  ratio  nominal   wire slow  wire ratio  wire nominal  slew slow
    buf_1, fanout 4                 0.137    0.057   2.39     2.39                                            0.071
    buf_16, fanout 4                0.119    0.052   2.29     2.29                                            0.047
    inv_16, fanout 4                0.092    0.042   2.18     2.18                                            0.083
    dlygate4sd1_1, fanout 1         0.188    0.078   2.41     2.41                                            0.030
    dlygate4sd3_1, fanout 1         0.558    0.242   2.30     2.30                                            0.048
    buf_16 + 1000 um Metal3         0.359    0.192   1.87     1.59       0.129        1.38          1.09      0.293
    buf_16 + 2000 um Metal3         0.782    0.468   1.67     1.39       0.426        1.37          1.08      0.876
    buf_16 + 3000 um Metal3         1.376    0.878   1.57     1.28       0.890        1.34          1.06      1.803
    buf_16 + 3000 um Metal5         1.407    0.901   1.56     1.28       0.916        1.34          1.06      1.855
    buf_16 + 4000 um TopMetal1      0.506    0.206   2.45     2.08       0.108        1.27          1.00      0.408
    buf_16 + 400 um Metal5 2W2S     0.144    0.065   2.20     2.05       0.016        1.24          1.06      0.061

Every buffer, inverter and delay cell is 2.2 to 2.4 times faster at the fast corner, so
the specification's 2.05 is, if anything, low. Wire is the only element below that. In
sign-off's corners a wire's own delay has a ratio of 1.24 to 1.38, since its capacitance
changes by 1.12 / 0.88 = 1.27 and its resistance not at all. On the trunk report's
extraction it is 1.0 to 1.1. A stage is always a cell and a wire, though, and the wire's
share only grows with length, at the cost of slew. The best stage within the libraries'
2.5 ns slew limit is about 3000 um of Metal3 or Metal5 from a ``buf_16``, at 1.56 in
sign-off's corners and 1.28 on the trunk report's extraction, with a 1.8 ns edge at its
end.
TopMetal1 is too fast to help, and the present trunk's element (``buf_16`` every 400 um
at double width and spacing) has a ratio of 2.2.

The rules hold one width per layer for resistance, so a double-width wire extracts with
the same resistance as a single one, and only more or less capacitance.

The present trunk aimed high
----------------------------

The copied flow takes a separate pad aim for each gate group. In each run the pads ahead
of the gates are set at the clock tree on placement estimates and taken out again after
routing if the flow's own extraction puts a gate over the top of its routed window.

====  ========================================  =====================================
run   aims at the tree, routed window           result
====  ========================================  =====================================
K1    dish 1.88, LMS 1.95, packer 1.85,         routed trim took the dish gates from
      window 1.85 to 1.95 ns                    1.975 to about 1.83 ns, not measured
K2    dish 1.83, LMS 1.83, packer 1.80,         below
      window 1.90 to 1.945 ns
K3    dish 1.87, LMS 1.90, packer 1.90,         below
      window 1.90 to 1.99 ns
====  ========================================  =====================================

A trunk of long single wires
----------------------------

The trunk is rebuilt from the element with the lowest ratio: ``buf_16`` cells joined by
single wires of 0.9 to 3.9 mm on Metal3 and Metal4 at default width. The root drives one
wire east along the strip, past the spine's mouth, to a stop. That stop drives a wire back
west to a second stop east of the mouth, which drives one wire each to the hub, the LMS
gate and the packer gate. The hub buffer drives the four dish gates as before.

====  ==================================================================================
run   change
====  ==================================================================================
K4    one stop 580 um east of the mouth, taps on the nearest trunk buffer, pads set at
      the tree and trimmed after routing
K5    stops 1700 and 368 um east of the mouth, pads set on global routes
K6    stops 1280 and 368 um, the three ungated taps hung off the second stop by long
      wires, two small pads (buf_1 and buf_2) ahead of the LMS and packer gates and none
      ahead of the hub, no trim after routing
K7    stops 1550 and 368 um, no pads ahead of any gate, otherwise as K6
K8    stops 1490 and 368 um, otherwise as K7
====  ==================================================================================

K5 moved the gate arrivals up, but its ungated taps hung off the root with about 3 ns of
pad cells below them. Those pads are 2.3 times faster at the fast corner while the gates'
path was not, so the block's fast-corner skew grew to 0.682 ns against 0.7. From K6 on,
the taps take a long wire from the second stop, which brings the ungated leaves' corner
ratio close to the gated ones'.

The flow's own extraction reads these long thin wires 0.1 to 0.25 ns earlier than the
trunk report's extraction does (K5: dish gates 1.753 ns in the flow, 2.000 ns in the
report), so its routed trims aim at the wrong figure for this trunk, and from K6 on they
are left out.

Results
-------

Trunk report on each final DEF, slow / fast, ns. "Leaves" is every ``clk_dsp`` flop and
macro pin of the block, flat. Partition skew is the largest of the four.

========  ===============  ===============  ===============  ==============  ======  ======  =========
run       dish gates       LMS gate         packer gate      leaves, slow    skew    skew    partition
                                                                             slow    fast    skew
========  ===============  ===============  ===============  ==============  ======  ======  =========
T5        1.854 / 0.851    1.790 / 0.826    1.907 / 0.894    4.476-4.756     0.280   0.186   0.187
K2        1.867 / 0.855    1.900 / 0.865    1.911 / 0.896    4.546-4.779     0.233   0.156   0.187
K3        1.986 / 0.902    1.937 / 0.896    1.883 / 0.884    4.587-4.890     0.304   0.154   0.187
K4        2.024 / 1.103    2.020 / 1.106    1.904 / 1.000    4.676-4.930     0.254   0.378   0.187
K5        2.001 / 1.334    1.992 / 1.331    1.950 / 1.292    4.513-4.901     0.388   0.682   0.187
K6        1.742 / 1.087    1.833 / 1.126    1.804 / 1.099    4.395-4.643     0.248   0.253   0.187
K7        1.960 / 1.273    1.847 / 1.226    1.871 / 1.243    4.641-4.877     0.236   0.249   0.187
K8        1.907 / 1.234    1.798 / 1.189    1.813 / 1.200    4.590-4.812     0.221   0.207   0.187
========  ===============  ===============  ===============  ==============  ======  ======  =========

The same with sign-off's RC scaling:

========  ===============  ===============  ===============  ==============  ======  ======
run       dish gates       LMS gate         packer gate      leaves, slow    skew    skew
                                                                             slow    fast
========  ===============  ===============  ===============  ==============  ======  ======
T5        1.900 / 0.829    1.836 / 0.804    1.953 / 0.872    4.565-4.876     0.311   0.156
K2        1.915 / 0.833    1.948 / 0.844    1.959 / 0.873    4.656-4.902     0.245   0.125
K3        2.031 / 0.881    1.979 / 0.876    1.927 / 0.862    4.697-5.009     0.312   0.130
K5        2.149 / 1.224    2.140 / 1.220    2.093 / 1.184    4.590-5.122     0.532   0.576
K6        1.861 / 1.004    1.952 / 1.043    1.922 / 1.017    4.570-4.832     0.262   0.232
K7        2.104 / 1.171    1.990 / 1.123    2.018 / 1.137    4.834-5.097     0.263   0.229
K8        2.046 / 1.135    1.934 / 1.090    1.954 / 1.099    4.791-5.024     0.232   0.188
========  ===============  ===============  ===============  ==============  ======  ======

Slews: the gates' clock pins stay under 0.09 ns slow and 0.06 ns typical in every run, and
the worst register clock pin at the typical corner is 0.079 ns (T5 0.064, K5 0.079, K6
0.065, K8 0.061) against sign-off's 150 ps. The long trunk wires of K6 and K8 end at 0.84
to 1.00 ns slow at the input of the first stop (0.94 to 1.11 with sign-off's RC, K5 1.36),
under the libraries' 2.5 ns. No check measures what such a slow edge on a long wire picks
up from its neighbors.

The buffer trunk does not get past about 0.9 ns at the fast corner. The dish gates
cannot go much above 1.93 ns slow, because the frozen partition tree puts its last flop
2.9 ns after the gate's clock pin and the leaf window ends at 4.85 ns. K2 stopped at
1.867 ns and gave 0.855 ns fast. K3 reached 1.986 ns, broke the leaf window (4.890 ns),
and gave only 0.902 ns. Each extra 0.1 ns at slow buys about 0.045 ns at fast.

The wire trunk raises the fast arrival by about 0.35 ns at the same slow arrival. K8 is
the best on the trunk report, with gates 1.798 to 1.907 ns slow and 1.189 to 1.234 ns fast,
insertion 4.812 ns, block skew 0.221 / 0.207 ns, partition skew 0.187 ns. With sign-off's
RC its dish gates come to 2.046 ns and its leaves to 5.024 ns, over the window and the
leaf window. K6 keeps every budget in both extractions, with gates 1.742 to 1.833 ns slow and
1.087 to 1.126 ns fast, insertion 4.643 ns, block skew 0.248 / 0.253 ns, and with
sign-off's RC 1.861 to 1.952 ns slow, leaves up to 4.832 ns and 1.004 to 1.043 ns fast.
K7 (1.273 ns fast at 1.960 ns slow) ends its dish leaves at 4.877 ns, over the leaf window.
The wire trunk's slow arrival moves more than twice as much with the capacitance scaling as
the buffer trunk's (K6 +0.12 ns, T5 +0.05 ns), which is the price of its lower ratio.

For K6 and K8 we also ran the gate enable report and flat timing of the whole block, both
on the trunk report's extraction, all of which pass:

======================================  ============  ============  ============
check                                   T5            K6            K8
======================================  ============  ============  ============
enable setup, slow, func (least)        3.187 ns      3.319 ns      3.014 ns
enable hold, fast (least)               1.279 ns      1.207 ns      1.232 ns
flat clk_dsp setup, slow, func          +0.276 ns     +0.201 ns     +0.325 ns
flat clk_dsp hold, fast                 +0.092 ns     +0.092 ns     +0.092 ns
flat, every clock, mode and corner      pass          pass          pass
======================================  ============  ============  ============

What limits the fast arrival
----------------------------

1. Every stage holds a cell, and every cell in the kit runs 2.2 to 2.4 times faster at
   the fast corner. The root buffer, the stops and the hub buffer are fixed costs, and the
   last stage into a gate must be a sharp buffer, since the gates' clock pins count among
   the register clock pins that sign-off holds to 150 ps at the typical corner.
2. Only wire has a lower ratio, 1.24 to 1.38 in sign-off's corners. Its share of a stage
   is bounded by slew: a long wire ends in a slow edge, and the next cell's delay on that
   edge is itself corner-sensitive. The best stage within the 2.5 ns slew limit is 1.56.
   Even a trunk of pure wire could reach only 2.0 / 1.27 = 1.57 ns at the fast corner in
   sign-off's corners, under 1.6 ns.
3. The slow side is capped below 2.0 ns by the leaf window. With the frozen partition tree
   the dish gates must stay under about 1.93 ns (trunk report) or 1.87 ns (sign-off RC).
   With sign-off's RC the frozen T5 already puts dish 0's last flop at 4.876 ns.
4. A less corner-sensitive trunk makes the gated leaves late at the fast corner against
   branches built from pad cells, so the block's fast skew (0.7 ns) binds unless the
   branches get their delay from wire too (K5 against K6).

So the window's lower bound at the fast corner stays out of reach. The best measured
trunks that keep every other budget reach 1.19 to 1.23 ns on the trunk report (K8) and
1.09 to 1.13 ns (K6, which also holds with sign-off's RC), against 0.83 to 0.89 ns now.

Decision
--------

The design keeps its buffer trunk. The wire trunk raises the fast arrival by about 0.25 ns
where it keeps every budget (K6), and still misses 1.6 ns by about 0.5 ns. It costs slew:
its trunk wires end in edges of 0.84 to 1.00 ns (0.94 to 1.11 ns with sign-off's RC), where
the buffer trunk's stay under 0.09 ns, and no check measures what such edges pick up. It
also needs the routed trim left out, since the flow's own extraction reads the long wires
up to 0.25 ns early, and its slow arrival moves twice as much with the capacitance scaling.
K8, the higher fast figure, breaks the gate window and the leaf window with sign-off's RC.
The variant scripts of K1 to K8 are not part of the repository; the tables above give each
change. The pending item keeps the design's figure (0.804 to 0.872 ns with sign-off's RC,
0.826 to 0.894 ns on the nominal extraction), the best measured figure of a trunk that
keeps the other budgets (1.00 to 1.04 ns with sign-off's RC, K6), and the limits above.

Since these runs, the project's own checks (trunk report, enable report, flat timing)
extract with sign-off's capacitance scaling at each corner, as the second table here does.

What was not run
----------------

No run went through ``signoff``. The sign-off RC figures come from the trunk report with
sign-off's capacitance scaling, not from sign-off's own extraction, which also sets cut
resistances from the technology file. Gate enables and flat timing were run for K6 and K8
only, and only on the trunk report's extraction. K1 was judged from the flow's log alone.
DRC, LVS, antenna and IR checks of the new trunks were not run beyond the flow's own router
and antenna checks (0 violations). The element table rests on one synthetic environment
(a neighbor at minimum spacing on each side, single-cut vias). In the routed top the long
wires saw less coupling and extracted faster than in the table.
