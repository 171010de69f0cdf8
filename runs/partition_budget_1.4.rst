Configuration budget of the partition for release 1.4
======================================================

Release 1.3's partition constraints gave ``cfg_req``, ``cfg_we``, ``cfg_addr`` and
``cfg_wdata`` the 40% of the period (2.963 ns) that every ``clk_dsp`` port gets, on the
reasoning that each port is launched by a register of the top beside the spine. The
configuration bus is not: the top's bridge drives it to all four partitions, and in flat
timing of release 1.3 its data reached the far partitions 4.89 ns after their mean clock
arrival. The layout flow therefore repaired these ports against input delays of its own
(4.1 and 5.0 ns), while the constraints that sign-off and the hand-off read kept 2.963 ns.
A hand-off view whose constraints understate an input by 2 ns breaks the next layout of
the partition or an integrator's timing in the same way.

Of the two ways to mend this, we took the partition's constraints: the top's RTL and
layout stay as they are (release 1.1's layout, rebuilt byte for byte), and launching the
bus from registers beside each partition would change the top's RTL, its layout and the
frozen top, and would need a design review of its own. The constraints now give the write
enable and the data the top's measured arrival plus a stated margin. The flow reads them as
sign-off does, and its own input delay is gone.

Runs
----

Each run below is the whole partition flow from synthesis to views, then the top's layout
rebuilt from the new views (the same DEF byte for byte) and flat timing of both levels
with wires extracted in sign-off's RC corners. All flat figures are the worst over the
four partitions. The arrivals are the project's ``config_arrival`` check: the latest
arrival at each input's loads inside each partition at the slow corner, against the mean
``clk_dsp`` arrival at that partition's registers, which is how the constraints count.

====  ==================================================  ==========  ==========  ==========  ==========
run   change                                              partition   flat setup  flat hold   latest
                                                          setup       (slow)      (fast)      wdata
====  ==================================================  ==========  ==========  ==========  ==========
W5    release 1.3, 2.963 ns in the constraints, 4.1 and   +0.159      +0.010      +0.083      4.89 ns
      5.0 ns in the flow only
L7    the flow's input delay removed; 2.963, 3.25, 4.45   +0.061      -0.292      +0.081      5.78 ns
      and 5.0 ns in the constraints; 0.1 ns of setup
      margin in the routed repair
L8    configuration input buffers beside their pins       n/r         +0.027      +0.066      4.17 ns
L9    budgets measured again on L8: 3.45 ns (``cfg_we``)  n/r         +0.093      +0.065      4.17 ns
      and 4.3 ns (``cfg_wdata``), ``cfg_addr`` within
      the 40%
L10   0.1 ns of hold margin in the routed repair          +0.174      +0.093      +0.115      4.17 ns
====  ==================================================  ==========  ==========  ==========  ==========

The first try (not in the table) also gave ``cfg_req`` its measured 1.65 ns. Sign-off
refused it, because its port budget for every ``clk_dsp`` port is at least 40% of the
period::

  FAIL  sdc          20 of 21 items passed
        fail input_delay/func: cfg_req: [0, 1.65] ns against the mean clock arrival at slow_1p08V_125C (min at most 0, max at least 2.963)

So ``cfg_req`` and ``cfg_addr``, which arrive within the 40%, keep it.

L7: buffers pulled from their pins
----------------------------------

With the real budgets in the constraints, timing-driven placement saw the configuration
inputs as critical and pulled their port buffers toward the registers behind them, which
release 1.2's places hold up to a millimetre from the pins. ``cfg_wdata[21]``'s buffer
went from 97 um to 480 um from its pin. The top's bus drivers then charged that wire as
well. Its last two stages, an ``inv_1`` and a ``buf_1`` of the top's kept layout, went from
0.197 and 0.171 pF to 0.378 and 0.352 pF, with edges of 2.4 ns, and flat timing failed::

  u_dish1/u_phase_table.word0_holding[21]$_DFFE_PP0P_/D   11.54   11.83   -0.29 (VIOLATED)
       7    0.378    2.372    1.843    8.147 ^ rebuffer3304/Y (sg13g2_inv_1)
       7    0.352    2.216    2.217   10.364 ^ fanout25481/X (sg13g2_buf_1)
       1    0.011    0.130    0.703   11.066 ^ u_dish1/input1774/X (sg13g2_buf_1)

The partition alone passed, since its constraints drive each input from an ``sg13g2_buf_4``
at the pin. L8 places each configuration input's buffer beside its pin after global
placement (``flow/dbf_dish/port_buffers.tcl``), so the top's bus sees one short stub on
every partition whatever the placement, and the partition's own buffer drives the wire
inside. The latest data arrival fell from 5.78 to 4.17 ns. L9 measured the budgets again
on that layout and set them 0.1 ns above the arrival, rounded up to 0.05 ns.

L9: hold into the table
-----------------------

Flat hold at the fast corner fell to +0.065 ns, on the table macro's data inputs, inside
each partition::

  u_dish0/u_table.u_macro/A_DIN[18] (RM_IHPSG13_1P_256x64_c2_bm_bist)    2.40    2.47    0.06 (MET)

The routed repair extracts nominal wires with 0.05 ns of hold margin, and sign-off's fast
corner takes 12% off the wire capacitance. L10 repairs with 0.1 ns, as the setup side
already did, and the table's data inputs rose to +0.115 ns.

Checks
------

``config_arrival`` reads the partition's budgets from its constraints and fails when the
latest arrival plus 0.1 ns exceeds one of them. On L10 it passes (``cfg_we`` 3.341 ns
against 3.45, ``cfg_wdata`` 4.170 against 4.3, ``cfg_addr`` 2.687 and ``cfg_req`` 1.345
against 2.963). Run with release 1.3's partition constraints in their place, it fails on
the same layout::

  MISS cfg_we: latest arrival 3.341 ns plus 0.1 ns within the budget 2.963 ns
  MISS cfg_wdata: latest arrival 4.170 ns plus 0.1 ns within the budget 2.963 ns
  config_arrival: FAIL, 2 misses

Sign-off's timing of L10 alone (``--only timing``): setup +0.174 ns, hold +0.118 ns, and
the ``sdc`` check, which now holds ``cfg_we`` and ``cfg_wdata`` to their budgets through
``signoff/dbf_dish.toml``, passes. The top with L10's views: setup +0.049 ns, hold
+0.091 ns.

Port arcs and clock arrivals
----------------------------

The partition is a new layout, so ``make check-dish-views`` now compares it with release
1.3 as well as with release 1.2. Release 1.3's layout and views are built again from its
own commit (``make release-1.3-views``), and the rebuild equals the files of run W5 byte
for byte. On L10, 33 of the 1,976 port-register clock arrivals lie 0.050 to 0.061 ns from
release 1.3's, all later: the ``clk_dsp`` port registers are 0.027 ns later on the mean at
slow and 0.031 ns at fast. The flow's root delay puts their mean at its aim (2.397 ns
against 2.395 ns, as in release 1.3) on the tree's placement estimate, and the routed tree
below it differs from release 1.3's, with other leaf clusters and a level-3 buffer on a
longer wire. Against release 1.2, 211 of 1,974 lie 0.050 to 0.064 ns off, the receive
FIFO's 72 at fast as in release 1.3 among them. The pending row stays with these figures.
The comparison finds 386 port arcs that move more than 0.05 ns against the top at one
corner or the other, and leaves them to the top, whose sign-off and flat timing pass with
them.

Not run
-------

No sizing recovery and no other budget than the configuration inputs'. The 0.1 ns margins
were not varied. L8 and L9 were judged by flat timing alone.
