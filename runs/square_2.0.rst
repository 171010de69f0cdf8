Square derivative, first pass (release 2.0)
===========================================

The square derivative puts the block into a slot of 3,100 by 3,100 um as two new levels,
the partition ``dbf_dish_sq`` and the top ``lychee_dbf_sq`` (Specification, section Square
derivative). This record covers the first full pass, from the first routed layouts to
sign-off at both levels, and the released block's sign-off in a clean clone beside it.
Both levels passed sign-off in all four modes, without ``--release``, after one fix in the
top's routed stage: the partition in run Z8 and the top in run Z10. The first runs, Z5 and
Z6, had failed the partition on its missing record alone and the top on 0.067 ns of setup
on four endpoints of the time bus. The project's own checks still fail on the partition's
configuration budgets, which did not converge, on one spare flop of the top, and on the
pending fast-corner gate window (run Z11). The derivative is not released.

=====  ===========  ==========================================================  ==========
run    UTC          what                                                        level
=====  ===========  ==========================================================  ==========
Z1     00:51        first routed partition, the released configuration budgets  partition
Z2     01:13        first routed top, on Z1's views                             top
Z3     01:36-02:08  partition on the derivative's own budgets, three rounds     partition
Z4     02:16        top redone from the tree on the views of Z3's last round    top
Z5     02:25-02:45  sign-off of the partition, four modes (commit 94e2bc2)      partition
R14    02:50-03:06  record run of the partition, rows in ``runs/signoff.csv``   partition
Z6     02:45-03:19  sign-off of the top, four modes                             top
Z7     03:26-03:49  the project's own checks on Z3 and Z4 (``make               both
                    own-checks-sq``)
W10    01:36-03:58  release 1.7 signed off again in a clean clone               released
Z8     03:26-03:54  sign-off of the partition again, with R14's rows            partition
Z9     03:55-04:00  top with the routed sizing of slow-edged repair cells       top
                    (commit d642906), from its detailed route
R15    04:01-04:24  record run of the top, rows in ``runs/signoff.csv``         top
Z10    04:01-04:42  sign-off of the top on Z9, four modes                       top
H9     04:01-04:11  the derivative's hand-off and its check (``make             both
                    handoff-sq``, ``make handoff-check-sq``)
Z11    04:47-05:10  the project's own checks on Z3 and Z9                       both
=====  ===========  ==========================================================  ==========

The layouts that went to sign-off are Z3's last round (02:08), Z4, and Z9, which differs
from Z4 in three cells.

Floorplans
----------

Both outlines are the ones derived in the Specification, and both passes kept them. The
partition is 1,295.04 by 1,319.22 um (core 2,678 sites by 347 rows). The two alignment
buffers stand stacked at the north-west across a channel of 98.27 um (17 rows between
16 um halos), and the delay-phase table stands flipped along the south edge. The pins keep
the released offsets from the north-east corner. The top is 3,099.84 by 3,099.60 um with
the partitions in two rows about the 500.16 um spine, over a strip of 110 rows
(415.80 um). The beam buffers stand stacked at the east end of the strip, across a channel
of 101.17 um, with 30.24 um under the lower buffer for the last 75 south pins.

=====================================  ======================  ======================
figure                                 Z1 / Z2                 Z3 / Z4
=====================================  ======================  ======================
partition cells, routed                45,117                  45,177
partition cell area                    720,810 um2             724,735 um2
partition utilization                  51.5%                   51.8% (51.75% by the
                                                               floorplan check)
partition scan chains                  n/r                     1335 1335 1476 1476
partition spare clusters               44, 5 in the buffer     44, 5 in the buffer
                                       channel                 channel
top cells of its own                   48,785                  49,673
top cell area                          n/r                     802,150 um2
top utilization of the free core       32.8%                   33.0%
top spare clusters                     78                      78
top ``clk_pkt`` chains                 4827 4827 4826          4823 4823 4822
channels between partition rows        37.80 um                37.80 um
=====================================  ======================  ======================

Z4 keeps the placement of the top laid out at 01:47 on the views of Z3's first round, and
builds its tree anew on the views of the last round. The project's floorplan check passes
on Z3 and Z4 (run Z7): utilization 51.75% of 52%, channels 37.80 um, and no TopMetal2 pair
closer than 6.0 um over 50 um.

Timing by stage
---------------

WNS in ns, setup at the slow corner and hold at the fast one, over all clocks and, at
sign-off, all modes (Z5 and Z6). Placed figures have ideal clocks, and their hold is
before repair. The flow's figures use its own extraction at nominal RC. Sign-off adds 12%
of wire capacitance at the slow corner and the 5% derates.

==============  ================  ================  ================  ================  ================
level           placed            tree              global route      routed            sign-off
==============  ================  ================  ================  ================  ================
partition (Z3)  -0.246 / -0.503   +0.310 / n/r      +0.289 / n/r      +0.289 / +0.140   +0.127 / +0.107
top (Z4)        +0.095 / -0.073   +0.114 / +0.023   +0.121 / +0.003   +0.317 / +0.099   -0.067 / +0.074
==============  ================  ================  ================  ================  ================

The partition's tree and global route figures are the repair's own at the end of each
stage (the flow wrote no stage report for them in this round). The partition's placed miss
is ``cfg_wdata[28]`` to ``u_phase_table.word0_holding[28]``, a path from a configuration
input whose budget Z3 cut from 5.05 to 4.85 ns. Repair after the tree took the partition
from -0.453 to +0.310 ns.

Sign-off's timing by mode, slow / fast, from the reports of Z5 and Z6:

==========  ======  ==================  ==================  ==================  ==================
level       check   ``func``            ``shift``           ``capture``         ``atspeed``
==========  ======  ==================  ==================  ==================  ==================
partition   setup   +0.127 / +1.450     +19.320 / +21.388   +19.320 / +21.388   +0.127 / +1.450
partition   hold    +0.374 / +0.107     +0.374 / +0.107     +0.374 / +0.107     +0.374 / +0.107
top         setup   -0.067 / +3.029     +19.225 / +21.426   +15.849 / +20.698   -0.067 / +3.029
top         hold    +0.317 / +0.074     +0.317 / +0.074     +0.317 / +0.074     +0.317 / +0.074
==========  ======  ==================  ==================  ==================  ==================

Z1's timing group had read the partition at +0.084 / +0.107 ns on the released budgets.

The clock trunk at both corners
-------------------------------

From the flow's stage reports of the routed tops, slow corner unless named. Partition
leaves are the pin's arrival plus the view's clock tree path at the pin's slew.

======================================  ===============  ====================  ====================
figure                                  budget           Z2                    Z4
======================================  ===============  ====================  ====================
trunk to the four dish gates            1.8 to 1.95 ns   1.872                 1.858, spread 0
trunk to the LMS gate                   1.8 to 1.95 ns   1.886                 1.889
trunk to the packer gate                1.8 to 1.95 ns   1.916                 1.906
gate cells                              0.3 to 0.4 ns    0.313 to 0.336        0.301 to 0.318
partitions' ``clk_dsp`` pins            2.1 to 2.35 ns   n/r                   2.169 to 2.180
partition tree at the pin's slew        2.2 to 2.5 ns    2.388 to 2.501        2.396 to 2.510
every ``clk_dsp`` leaf                  4.3 to 4.85 ns   4.529 to 4.706        4.510 to 4.741
block skew                              0.7 ns           0.177                 0.230
fast: gates                             1.6 to 2.0 ns    0.794 to 0.834        0.789 to 0.830
fast: every ``clk_dsp`` leaf                             1.915 to 2.038        1.906 to 2.054
fast: block skew                        0.7 ns           0.123                 0.147
``clk_pkt``: top sinks / partitions'                     2.358 / 2.404         2.360 / 2.379
mean leaf
``clk_pkt`` fast: the same                               1.014 / 1.000         1.008 / 1.002
======================================  ===============  ====================  ====================

The partition's tree exceeds its budget by 10 ps on its latest leaf in Z4. The dish gate
needs about 260 to 270 um of wire to its partition pin to stay above 0.3 ns, and that wire
gives 0.265 to 0.281 ns of slew at the pin. The view's tree is slower at such a slew: the
views of Z3's first round read it at 2.280 to 2.374 ns from a sharp edge and at 2.42 to
2.52 ns from a slew of 0.27 to 0.29 ns. The dish gates moved from a rise of 60 um along the
spine (Z2) to 30 um (Z4) for this. Both budgets would hold at once with the partition's
tree about 0.03 to 0.05 ns earlier, or with a buffer behind each dish gate; neither is done.
On the flow's extraction every leaf is inside the window and the insertion is 0.36 ns
under 5.1 ns.

The project's trunk report, which times flat at sign-off's RC corners, reads Z4 a little
later (run Z7, below) and fails only on the six fast-corner gate lines::

    MISS fast u_cg_dish0 clock pin reached at 0.805 ns (top), 0.805 ns (flat), window 1.6 to 2.0 ns, which the fast corner can't reach
    trunk_report: FAIL, 6 misses

That miss is the one that the released block's three attempts showed, and the derivative
lists it pending and claims E1 at the slow corner only.

The configuration budget rounds
-------------------------------

The partition's configuration budgets are set from the latest arrival at its
configuration pins, measured flat on a routed top with its partitions at slow, plus
0.1 ns. Each round laid the partition out again from synthesis on the new budgets, wrote
its views, and the top's tree was rebuilt on them. The arrivals are the latest over the
four partitions, in ns (``cfg_req`` stayed at 1.09 to 1.23 ns against 2.963 ns):

========================  ==================  =====================  ==================================
partition (budgets)       top measured        arrivals we / addr /   check (arrival plus 0.1 ns within
we / addr / wdata                             wdata                  the budget)
========================  ==================  =====================  ==================================
Z1: 3.75 / 3.40 / 5.05    Z2 (01:13)          2.877 / 3.281 / 4.734  pass
round 1: 3.00 / 3.40 /    top of 01:47        3.589 / 2.987 / 4.629  ``cfg_we`` misses by 0.689
4.85
round 2: 3.70 / 3.40 /    top of 02:04        3.140 / 3.357 / 4.236  ``cfg_addr`` misses by 0.057
4.85
round 3: 3.70 / 3.50 /    Z4                  3.096 / 3.737 / 5.114  ``cfg_addr`` by 0.337 and
                                                                     ``cfg_wdata`` by 0.364 miss
4.85
========================  ==================  =====================  ==================================

Round 1 took Z2's arrivals. The next top drove ``cfg_we`` at 3.589 ns at ``u_dish1`` and
``u_dish3`` (2.84 to 2.86 ns at the others), through an ``inv_1``, an ``inv_2`` with
fanout 7 and a ``buf_2`` that its repair had put on the bus from
``u_bridge.target_we``. Rounds 2 and 3 took the latest arrival over every derivative top
measured so far. Over the four routed tops the latest arrivals moved from 2.88 to
3.59 ns (``cfg_we``), 2.99 to 3.74 ns (``cfg_addr``) and 4.24 to 5.11 ns
(``cfg_wdata``), 0.7 to 0.9 ns, more than any margin that the rule leaves::

    cfg_addr        3.737     3  cfg_addr[9]        3.500     -0.237
    MISS cfg_addr: latest arrival 3.737 ns plus 0.1 ns within the budget 3.500 ns
    cfg_wdata       5.114     3  cfg_wdata[13]      4.850     -0.264
    MISS cfg_wdata: latest arrival 5.114 ns plus 0.1 ns within the budget 4.850 ns

The cause is that nothing holds the top's repair to the partition's budgets. The top's
repair works to the views' setup arcs at those pins, not to the budgets, and each new
placement or tree spends the difference in its own way. The partition side moves too. Its
repair after the tree put the buffer of ``cfg_addr[6]`` 600 um from its pin in round 3,
which raised the pin's load in the slow view to 0.099 pF (0.006 to 0.024 pF on the other
configuration pins) and gave 4.433 ns measured with the top of 02:04. The loop cannot converge while the
top's repair ignores the budgets. Closure needs the top's paths to the partitions'
configuration pins bounded by those budgets less the margin, and a partition repair that
keeps its input buffers at the pins. Neither is in this pass. The partition's own
sign-off passes on its budgets (Z5), so the miss shows only in the flat check.

Sign-off verdicts
-----------------

Z5, the partition (``signoff run signoff/dbf_dish_sq.toml``, all four modes, no
``--release``)::

    SIGNOFF FAIL dbf_dish_sq (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dbf_dish_sq: run once with --record, and commit it

Every check of the design passes, DRC and LVS included: timing in all modes and corners,
crossings (10 of 10), equivalence, the ``rtl`` check (483 of 17,786 compare points rest on
random cycles), bench and gate-level simulation, coverage (lines 99.7%, branches 99.4%),
mutants 90% and 85% on control (targets 26 of 30 and 14 of 20), power 55.84 mW, IR drop
0.056%. The record's error is the first run of a new level. R14 (``--record``, without
mutants, DRC and levels) then wrote the partition's 14 rows::

    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL dbf_dish_sq (not signed off): 27 passed; not applicable: frozen, rebuilt, faults, record; not run: mutants, drc, levels

Six mutants survive at the partition and six at the top, in the reset of synchronizer and
handshake registers, a bank gate's scan enable, the write engine's descriptor logic and the
phase table's row state.

Z6, the top (``signoff run signoff/lychee_dbf_sq.toml``, all four modes, about 34
minutes, of which DRC took 2,041 s)::

    SIGNOFF FAIL lychee_dbf_sq (not signed off): 28 passed; failed: slack, levels, record; not applicable: frozen, rebuilt, faults
    FAIL  levels       0 of 1 items passed, 0 s
            fail dbf_dish_sq: build/signoff/dbf_dish_sq/report.json says FAIL
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lychee_dbf_sq: run once with --record, and commit it

``levels`` fails because it reads Z5's verdict, which failed on the record alone, and
``record`` fails for the same reason as Z5's. The one real failure is timing::

    FAIL  slack        85 of 87 items passed, 173 s
            fail setup/func/slow_1p08V_125C: -0.066722 ns (at least 0), u_control.time_sample[30]$_DFFE_PP0P_/Q to u_dish3/time_sample[30]; 4 of 14008 endpoints miss, by 0.2028 ns in all
            fail setup/atspeed/slow_1p08V_125C: -0.066722 ns (at least 0), u_control.time_sample[30]$_DFFE_PP0P_/Q to u_dish3/time_sample[30]; 4 of 14000 endpoints miss, by 0.2028 ns in all

The four endpoints are ``time_sample[30]`` at all four partitions: -0.067 ns at
``u_dish3``, -0.052 at ``u_dish2``, -0.047 at ``u_dish1`` and -0.037 at ``u_dish0``. The
bit leaves the control logic at the west end of the strip at 5.29 ns and reaches the far
partitions through five repair cells on long wires, from the setup report::

     5   62.8633    0.3287    0.3506    5.6375 v rebuffer4301/X (sg13g2_buf_1)
     1  224.9291    1.4099    1.1856    6.8231 ^ rebuffer18173/Y (sg13g2_inv_1)
     2  274.8991    1.0154    1.3375    8.1607 v rebuffer4304/Y (sg13g2_inv_2)
     2  169.1999    1.1870    1.5838    9.7444 ^ rebuffer4305/Y (sg13g2_inv_1)
     4  350.9848    0.7192    1.0205   10.7649 v rebuffer18174/Y (sg13g2_inv_4)
                    0.7262    0.0607   10.8256 v u_dish3/time_sample[30] (dbf_dish_sq)

Three stages drive 170 to 275 fF with one- and two-fold inverters, at slews of 1.0 to
1.4 ns. The flow's routed report read +0.317 ns on the same database at its nominal
extraction. Sign-off times the slow corner with 12% more wire capacitance, and these weak
stages on heavy loads lose at least 0.38 ns there. The routed repair judges the
layout at the flow's nominal extraction, so it never saw the miss. The fix planned for
closure is in the top's routed repair: either judge it at sign-off's RC corner, or bound
the slew on long nets while it repairs, or add a scripted ECO stage on the routed database
that repairs on sign-off's own parasitics. Every other check passes, DRC and LVS included: equivalence,
``rtl``, crossings (17 of 17), electrical, routing, antenna, bench and gate-level
simulation, coverage (lines 97.6%, branches 97.2%), mutants 86.7% and 90% on control,
power 269.5 mW against 289.0 mW, IR drop 0.108%, and the goals (beam cycles per sample 2,
loop 36 cycles against 38, die 3,099.8 by 3,099.6 um within 3,100 um).

The own checks (Z7)
-------------------

``make own-checks-sq`` ran from 03:26 to 03:49 on the partition of Z3 and the top of Z4,
the timing checks on both netlists with their extraction at sign-off's RC corners. It ends
``own-checks-sq: failed: signoff-checks-sq``, the group of the layout checks below:

==========================  =====================================================
check                       result
==========================  =====================================================
flat timing, four modes     **fail**; ``func`` and ``atspeed`` setup at slow
                            -0.053 ns (TNS -0.148 ns, 4 endpoints, ``clk_dsp``);
                            every other setup and every hold pass, worst hold
                            +0.081 ns fast
trunk report                fail, only the six fast-corner gates (0.805 to
                            0.861 ns), pending
enable report               pass; setup at least +3.390 ns slow, hold at least
                            +1.229 ns fast, every mode
clock slew                  pass; no constraint limits the slew on clock paths
floorplan figures           pass; 51.75%, channels 37.80 um, TM2.bR 0 places
``scan_en`` settling        pass; 3.469 ns rise, 3.252 ns fall, 29,041 scan
                            flops, 6 regional and 8 bank gates, bound 24 ns
scan shift                  pass; partition 4 chains, top 8 chains
capture cycles              pass; 8 of 8 captures
four-state reset            pass; 16,000 samples, none unknown
routed floorplan checks     pass at both levels (outline, macros, pins, chains, layers)
spares, partition           pass; every cell within 166.6 um of a cluster around
                            the macros
spares, top                 **fail**; ``spare_61_flop`` on a leaf of 9 sinks,
                            from the route stage on
configuration arrival       **fail**; ``cfg_addr`` 3.737 + 0.1 > 3.5,
                            ``cfg_wdata`` 5.114 + 0.1 > 4.85
power and IR drop           fail; the partition's sign-off report was being
                            written again; the top reads 269.51 mW and 0.108%
==========================  =====================================================

Z11 ran the same checks from 04:47 to 05:10 on the partition of Z3 and the top of Z9, with both
sign-off reports in place. Flat timing now passes in all four modes (setup +0.233 ns at
slow in ``func`` and ``atspeed``, worst hold +0.081 ns at fast), and so does the power and
IR drop check (top 269.51 mW, 0.108%; partition 55.84 mW, 0.056%). ``scan_en`` settles at
the same 3.469 ns and 3.252 ns. Scan shift, the capture cycles and their failing copies, the four-state reset (16,000
samples, none unknown) and the floorplan checks pass again. It fails on the same three
items as Z7: the configuration
arrival (``cfg_addr`` 3.737 ns and ``cfg_wdata`` 5.114 ns at ``u_dish3``), the top's spare
flop on a leaf of nine sinks, and the fast-corner gates, pending.

Flat timing names no path. Its four failing ``clk_dsp`` endpoints match the time bus that
fails the top's sign-off, read 0.014 ns better, but the paths themselves were not listed.
The trunk report reads the gates at 1.863 (dish), 1.889 (LMS) and 1.937 ns (packer) at
slow, the gate cells at 0.307 to 0.332 ns,
the partitions' pins at 2.190 to 2.203 ns, and every leaf at 4.632 to 4.876 ns with a
block skew of 0.245 ns (0.113 ns in each partition). The LMS leaves, at 4.750 to 4.876 ns,
pass the end of the 4.85 ns window by 26 ps at sign-off's corner, where the flow's nominal
extraction had them at 4.630 to 4.732 ns. Insertion and skew stay within 5.1 and 0.7 ns.
At the fast corner the leaves lie at 1.961 to 2.102 ns.

The top's spare check passes through global route and fails from the route stage on, so a
step of the route stage put a ninth sink on the leaf of ``spare_61_flop``. It was not
traced in this pass. Closure needs every spare flop on a leaf of at most eight.

Each check's failing case failed as it must: the ``scan_en`` check with a bound of 1 ns
and on a cut ``SCE`` pin of ``u_cg_pack``, the three broken capture copies, and the spare
check on a copy of the placed partition without the buffer channel's clusters, where it
names ``u_buffer1.u_macro_233``, 843 um round the macros and 197 um by Manhattan
distance.

The time bus and the second sign-off
------------------------------------

All four setup misses of Z6 are one net, ``u_control.time_sample[30]``, which runs from
the control logic at the strip's west end to all four partitions (-0.067 ns at ``u_dish3``,
-0.052, -0.047 and -0.037 ns at the others). Its repair chain held single- and
double-strength inverters driving 150 to 270 fF with edges of 1.0 to 1.4 ns::

    rebuffer18173/Y (sg13g2_inv_1)   224.9 fF   slew 1.410   delay 1.186
    rebuffer4304/Y  (sg13g2_inv_2)   274.9 fF   slew 1.015   delay 1.338
    rebuffer4305/Y  (sg13g2_inv_1)   169.2 fF   slew 1.187   delay 1.584

Such a stage's delay grows almost in proportion to its load, so sign-off's 12% more wire
capacitance at the slow corner took 0.7 ns from a path that the flow's extraction read at
+0.644 ns. The derates were already in the flow's timing, and the routed repair, run again
on wires read at 1.12 times their capacitance, left the chain as it was ("gained less than
they cost"). The fix, in ``flow/lychee_dbf_sq/post_route.tcl``, follows the released
routed repair: on wires read at sign-off's capacitance, every buffer or inverter whose edge
is slower than 0.75 ns on a path under the routed setup margin is sized up until it is
not, then the top is routed again. It sized exactly the three inverters above (inv_1 to
inv_2, inv_2 to inv_4, inv_1 to inv_2) and moved no cell. A trial in a scratch folder
passed sign-off's timing group first. Sourcing the whole released routed stage ahead of the
sizing gave the same slack, but its second antenna round added a diode and moved a cell,
so the derivative's script restates its five repair lines instead.

===========  ======  ==================  ==================
top          check   Z6                  Z10
===========  ======  ==================  ==================
``func``     setup   -0.067 / +3.029     +0.233 / +3.029
``func``     hold    +0.317 / +0.074     +0.317 / +0.074
``shift``    setup   +19.225 / +21.426   +19.740 / +21.426
``capture``  setup   +15.849 / +20.698   +18.325 / +21.426
``atspeed``  setup   -0.067 / +3.029     +0.233 / +3.029
===========  ======  ==================  ==================

The path to ``u_dish3`` now has +1.987 ns, and the worst path of the top is
``u_lms.tap_bank[19]`` to ``u_lms.part_q_low[25]`` at +0.233 ns. After the record runs
(R14, R15) both levels passed::

    SIGNOFF PASS dbf_dish_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lychee_dbf_sq: 31 passed; not applicable: frozen, rebuilt, faults

The top's run took 2,500 s, of which DRC was 2,492 s. Its power is 269.5 mW on the
workload (within 289.0 mW), its static IR drop 0.108% on VDD and 0.101% on VSS, the
partition's 0.056% and 0.039%, and the partition draws 55.84 mW. DRC and LVS are clean at
both levels.

The hand-off (run H9) holds both GDS files, the partition's abstract and its timing views
per corner, the top's abstract, netlists and SPEF per corner of both levels, the pin order,
an SDC per mode for each level and the trunk and enable reports, every file under the
derivative's names. Its check read every level, corner and mode without an unmatched name
(24 sessions). The trunk report fails there on the fast-corner gates alone, under their
pending row.

The released block (W10)
------------------------

The released block was signed off again in a clean clone, the partition in 832 s and the
top in 1,353 s at commit 682e362, and the rest at 3c21e60 and cdb1b19::

    SIGNOFF PASS dbf_dish: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lychee_dbf: 32 passed; not applicable: rebuilt, faults
    base layers equal: 94 items in 2 levels

Both read release 1.7's figures (partition +0.088 / +0.126 ns, top +0.178 / +0.091 ns,
810,097 um2, 268.8 mW). The own checks pass but the trunk report's fast-corner gate window,
pending as in release 1.7. ``make check-released`` passes in the clone (278 released files
and 119 lines of the Makefile), and its failing case fails on each of its three broken
copies, as it must. The timebase change's sign-off (``make eco-signoff``) **failed** at
3c21e60 before it ran, when it synthesized the change's copy of the sources::

    Makefile:38: square/source.mk: No such file or directory
    make[1]: *** No rule to make target 'square/source.mk'.  Stop.

The copy takes the folders that ``eco/timebase.mk`` lists, which hold no ``square/``, and
the Makefile had come to include ``square/source.mk``, ``square/signoff.mk`` and
``square/handoff.mk``. So the released change could not be signed off from the repository,
and ``make check-released`` did not see it, since no released file changed and the
Makefile kept every line of release 1.7. The frozen probe stopped on the same error. The
change's other checks ran: the select net is found again (``_07432_``, driven by
``_36725_``, in the synthesized and the routed netlist) and the search fails on a netlist
without it, both altered copies fail the base comparison, the packet boundary probe
passes, and the change's own checks fail only on the trunk report's fast-corner gates.

Commit cdb1b19 puts the derivative's includes in a block that make reads only where
``square/`` exists. The change's sign-off then passed in the clone at cdb1b19 in 1,447 s::

    SIGNOFF PASS eco-lychee_dbf: 31 passed; not applicable: lock, rebuilt, faults

The change's checks then ran again at cdb1b19 (1,017 s): the select search and its failing
case, the base comparison's failing case, the frozen probe and the packet boundary probe
pass, and the change's own checks fail only on the trunk report's fast-corner gates,
pending as in release 1.7.

Open for closure
----------------

* Budgets: ``cfg_addr`` and ``cfg_wdata`` miss in the flat check (Z7, Z11). The top's paths
  to the configuration pins need bounds from the budgets, and the partition its input
  buffers at the pins, before another round can converge.
* Spares: one spare flop of the top on a leaf of nine sinks (Z7, Z11).
* Clock tree: the partition tree 10 ps over 2.5 ns at the dish gate's slew, and the LMS
  leaves 26 ps past the 4.85 ns window at sign-off's corner (Z7).
* Release bars: neither level has run under ``--release``.
* The fast-corner gate window stays pending for the kit's cause, as in the released block.

Not run or not finished
-----------------------

* Neither level ran under ``--release``.
* The fix of the time bus was judged by a trial in a scratch folder with sign-off's timing
  group, then by the whole sign-off of Z10; the trial has no run name of its own.
* E1 is not claimed at the fast corner.

Second pass, on release 1.8's RTL
---------------------------------

The derivative takes release 1.8's RTL with its own ``REVISION`` patch, so both levels
were laid out and signed off again, with the first pass's open items closed in the same
layouts.

=====  ===========  ==========================================================  ==========
run    UTC          what                                                        level
=====  ===========  ==========================================================  ==========
Z12    16:26-16:35  both levels on release 1.8's RTL (commit 4c2952a)           both
Z13    16:44-16:51  top again with ``scan_en`` bounded at the gates' ``SCE``    top
R18    16:44-16:56  record run of the partition                                 partition
W13    16:59-17:18  sign-off of the partition, ``--release``, four modes        partition
R19    16:59-17:12  record run of the top                                       top
W14    17:19-17:40  sign-off of the top, ``--release``: ``record`` failed       top
R21    17:42-17:44  the top's power recorded again with ``levels``              top
W17    17:48-18:10  sign-off of the top again, ``--release``, four modes        top
C7     17:35-18:11  the project's own checks on Z12 and Z13                     both
=====  ===========  ==========================================================  ==========

The first pass's items (table in the README of that pass) were closed thus. The top's
repairs hold the bus to each partition's configuration pins within the partition's budgets
less 0.2 ns, by path delay bounds that only the layout reads, and the partition keeps its
44 configuration input buffers beside their pins: flat ``cfg_addr`` now arrives at
2.685 ns and ``cfg_wdata`` at 3.911 ns, against 3.5 and 4.85 ns. The top's tree builds
leaves of at most seven sinks and a spare flop on a leaf that antenna diodes take past
eight moves to one with room; the spare check passes at every stage. The partition's
``clk_dsp`` ports are aimed at 2.30 ns, and the view's tree reads 2.368 to 2.471 ns at the
gate's edge, against 2.5 ns. The LMS branch is aimed 0.05 ns lower and held after routing
0.18 ns under the window's end, and its leaves read 4.643 to 4.732 ns at sign-off's RC.

Z12's top routed with -0.207 ns on the flow's figures, and sign-off's timing read
-0.246 ns on 18 endpoints from ``u_hub.error_map`` into the LMS engine's products. The
flow's routed repair had stopped on ``u_cg_pack.u_cell/SCE``, which the layout's
constraints time from a free ``scan_en`` at the functional budgets and which, 3 mm from
the ``scan_en`` pin, stayed 0.3 ns short. Sign-off holds ``scan_en`` at 0 in ``func`` and
``atspeed`` and times those pins in ``shift`` alone. Z13 bounds ``scan_en`` at the six
gates' ``SCE`` pins to half the shift period for the top's repairs only, and the repair
then closed: +0.299 / +0.071 ns on the flow's figures, +0.259 / +0.076 ns at sign-off.

W14 failed only ``record``: R19, which left out ``levels``, recorded the top's power alone
(46.0 mW) where the whole run reads the block with its partitions (269.6 mW). R21 recorded
the power again with ``levels``.

Z12's partition reads 52.31% of its core less macros, against 52% (``floorplan_figures_sq``,
pending). The smallest core that holds 52%, 349 rows, makes the outline 1,718,233 um2
against the architecture's 1,708,800 um2 and would take four rows from the strip or the
channel, so the core stays at 2,678 sites by 347 rows.

Sign-off's verdicts under ``--release``, four modes::

    SIGNOFF PASS dbf_dish_sq: 30 passed; not applicable: frozen, rebuilt, levels, faults      (W13)
    SIGNOFF FAIL lychee_dbf_sq (not signed off): 30 passed; failed: record                    (W14)
            fail power_mw: 269.59, recorded as 45.982 (within 0.92)
    SIGNOFF PASS lychee_dbf_sq: 31 passed; not applicable: frozen, rebuilt, faults             (W17)

=======================  ==================  ==================  ==================
figure                   first pass (Z10)    W13 / W17           bound
=======================  ==================  ==================  ==================
partition setup / hold   +0.127 / +0.107 ns  +0.099 / +0.109 ns  slack >= 0
top setup / hold         +0.233 / +0.074 ns  +0.259 / +0.076 ns  slack >= 0
top ``capture`` setup    +18.325 ns          +2.397 ns           slack >= 0
power of the block       269.5 mW            269.6 mW            289.0 mW
static IR drop           0.108% / 0.056%     0.112% / 0.040%     1.5% each
partition mutants        27 / 30, 17 / 20    27 / 30, 18 / 20    26 / 30, 14 / 20
top mutants              26 / 30, 18 / 20    26 / 30, 14 / 20    26 / 30, 14 / 20
=======================  ==================  ==================  ==================

The top's ``capture`` figure falls with ``hresetn``'s new input budget of 16 ns in that
mode, as in release 1.8 (Runs, Release 1.8). The top's control mutants sit at the bar:
their survivors include three in the mended logic (the restart of a bring-up's open
cycles on a time load, the update left out after a catch-up's product, and the presence
term of a time jump), which want better tests of the top bench (README, Open items).

The own checks (C7, ``make own-checks-sq``) fail only on the partition's utilization and
the pending fast-corner gate window::

    trunk_report: FAIL, 6 misses       (fast gates 0.807 to 0.846 ns; slow 1.860 to 1.900 ns, leaves 4.604 to 4.775 ns)
    floorplan_figures: FAIL, 1 misses  (MISS partition utilization 52.31%, at most 52.0%)
    enable_report, clock_slew, flat_timing, config_arrival, scan_enable, spares: PASS
    power_ir: PASS                     (269.59 mW; IR drop 0.040% + 0.112%)
    check-scan_enable-sq-fails, scan-shift-sq, scan-capture-fails-sq, xprop-sq,
    check-spares-behind-macro-fails, check-dish-sq-routed, check-top-sq-routed: pass

Flat timing (C7): ``func`` and ``atspeed`` setup +0.099 / +3.092 ns, ``shift`` +18.397 /
+21.530 ns, ``capture`` +2.397 / +5.717 ns, hold +0.310 / +0.076 ns in every mode.

