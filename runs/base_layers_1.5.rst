Base layers of release 1.5
==========================

Release 1.5 lays both levels out anew on release 1.4's outlines, pins and pin order, with
spare-cell clusters at both levels, the REVISION register's tie cells, and the top's
``clk_pkt`` chains dealt to equal lengths (Specification, sections Spare cells and Scan).
The runs below took the layouts from the first placement with spares to the pair that the
release run rebuilds. Slack is sign-off's unless a line says nominal, which is the flow's
own stage report on nominal wires.

Partition with spares (L11)
---------------------------

The first partition with 35 spare clusters met sign-off's timing with release 1.4's
constraints (setup +0.141 ns, hold +0.105 ns at fast, ``equiv``, ``frozen`` and ``rtl``
passing with the spare flops on the chains). Its routed utilization was 51.8%, within the
52% target, with 7,938 um2 of spares. Its mean ``clk_dsp`` insertion at slow, though, was
2.379 ns against release 1.4's 2.414 ns, 0.035 ns early, beyond the 0.03 ns that the
configuration budgets allow (design review, finding M3). The root buffer chain had aimed
the port registers at release 1.2's mean and landed 0.021 ns short of it::

    [INFO FLW-0603] clk_dsp after 12 root buffers, 1 of them resized: port registers 2.374 ns, aim 2.395; tree 2.270 to 2.387 ns, mean 2.373

The aim is now release 1.4's mean insertion less what routing adds (2.405 ns), and every
later partition came out at 2.437 ns, 0.023 ns late.

Configuration budgets of release 1.5
------------------------------------

The plan was to place the new top and build its tree on release 1.4's partition views,
measure the configuration arrivals there with ``config_arrival``, and set the partition's
budgets from them. ``make config-arrival-tree`` does this (run T6). Before it was used,
its tree-stage mode was run on release 1.4's own tree-stage database, whose routed
arrivals are known from run W6:

=============  =======================  =====================
port           release 1.4, tree stage  release 1.4, routed
=============  =======================  =====================
``cfg_we``     2.404 ns                 3.341 ns
``cfg_wdata``  3.678 ns                 4.170 ns
=============  =======================  =====================

The estimate reads 0.5 to 0.9 ns early. The top's repair after global routing rebuffers the
bus (on ``cfg_we`` at ``u_dish1`` a ``buf_2`` became a ``buf_1`` and a slew buffer was
added, 0.55 ns), placement-estimated wires carry less load than routed ones (0.051 against
0.081 pF at the launching flop, 0.35 ns), and individual data bits move by -1.0 to +1.4 ns.
Budgets from the tree stage plus 0.1 ns would therefore have failed on release 1.4 itself.
So the same top was routed on release 1.4's views (``make config-arrival-routed``, run T7)
and measured flat with release 1.4's routed partition, which is the method of the final
check:

=============  =================  ==================  ===============
port           T6, tree stage     T7, routed          budget
=============  =================  ==================  ===============
``cfg_req``    1.143 ns           1.205 ns            2.963 ns (40%)
``cfg_we``     2.287 ns           3.647 ns            3.75 ns
``cfg_addr``   2.286 ns           3.256 ns            3.4 ns
``cfg_wdata``  4.287 ns           4.946 ns            5.05 ns
=============  =================  ==================  ===============

Each budget is the routed arrival plus 0.1 ns, rounded up to 0.05 ns; ``cfg_addr`` now
arrives beyond the 40% share and gets its own. Both the tree stage and the routed top are
reported by the check; only the routed figures set the budgets.

Partition on the new budgets (L12, L13)
---------------------------------------

With the new budgets the partition (L12) failed sign-off's setup by 0.029 ns on the
configuration read path::

    setup/func/slow_1p08V_125C: -0.029038 ns (at least 0), cfg_addr[2] to u_config.cfg_rdata[8]$_DFFE_PP0P_/D; 9 of 11364 endpoints miss, by 0.1176 ns in all

The routed repair had kept 0.109 ns over nominal wires, against sign-off's 12% more
capacitance and 5% derate. With a routed setup margin of 0.2 ns (L13) it kept 0.219 ns,
and sign-off read setup +0.088 ns and hold +0.126 ns, utilization 51.7%.

Top on the new partition views (T8, T9)
---------------------------------------

The first top on L12's views (T8) failed sign-off's setup by 0.111 ns on a path of the LMS
engine, launched in the spine and captured behind the LMS gate, whose leaves sit 0.05 ns
earlier::

    setup/func/slow_1p08V_125C: -0.11086 ns (at least 0), u_hub.error_map$_DFF_PP0_/Q to u_lms.part_q_low[25]$_DFF_PP0_/D; 9 of 13990 endpoints miss, by 0.3759 ns in all

The same path had +0.202 ns in release 1.4. The top's netlist is new (the revision
register), and its timing-driven placement follows the partition's timing arcs, so each
layout of the top puts this 30-gate path differently. On L13's views (T9) the top met
setup by +0.178 ns (``u_egress.fifo_count[2]`` to ``m_axis_tdata[35]``), with hold
+0.091 ns at fast, and the configuration arrivals on the final pair were:

=============  ==========  ===============  =========
port           T9 (flat)   budget           margin
=============  ==========  ===============  =========
``cfg_req``    1.742 ns    2.963 ns         1.221 ns
``cfg_we``     3.385 ns    3.75 ns          0.365 ns
``cfg_addr``   2.986 ns    3.4 ns           0.414 ns
``cfg_wdata``  4.606 ns    5.05 ns          0.444 ns
=============  ==========  ===============  =========

A variant of T9 that let the top's repairs spend more area for period and run more rounds
(T10) kept 0.30 ns of routed setup over nominal wires against T9's 0.16 ns. It was not
taken, because T9 met every check it was given and T10 would have needed its own round of
checks. T9 was rebuilt in a second build folder (T11) with the committed flow, and its DEF
equals T9's byte for byte, so the release run rebuilds this pair.

The spare check
---------------

The spare check (``make check-spares``) passed on both levels at every stage database of
W7's layouts, and fails on a bad input: ``make check-spares-fails`` copies the placed
partition, removes cluster 0 and disconnects one spare input, and the check then reports::

    MISS 3_place: spare count by kind as at 3_3_place_gp (nand2 70 to 68, nor2 70 to 68, ... flop 35 to 34, tiehi 35 to 34, tielo 35 to 34)
    MISS 3_place: cluster number missing from the sequence: 1 (spare_0_*)
    MISS 3_place: spare input not tied: 1 (spare_1_nand2_0/A on no net)
    MISS 3_place: spare flop Q not on a chain: 1 (spare_1_flop to nothing)
    spares dbf_dish: FAIL, 4 misses

The last miss is real: with cluster 0's flop gone the chain behind ``spare_1_flop`` is
broken. On release 1.4's databases, which have no spares, it fails with "no cell named
spare_* in any of" the stages.

What was not done
-----------------

The top's ``clk_pkt`` and ``hclk`` trees, its trunk and its gate window were not changed;
their figures are the release run's. The tree-stage mode of ``config_arrival`` stays in the
project as a fast estimate, with the error shown above.
