Release 1.10 and release 2.2 (fast-corner floor of the regional gates)
======================================================================

Release 1.9's new top layout reached the LMS gate at 0.791 ns at the fast corner, 29 ps
sooner than the 0.820 ns that release 1.8 stated for the earliest gate, and the derivative's
release 2.1 reached its dish gates at 0.801 ns against release 2.0's 0.807 ns. Both are
layout figures. The top's routed stage now holds every gate group to a fast-corner floor
(commits 8dab6d6 and 2772a7a), and the trunk report misses when any gate is reached sooner
than the stated figure (commit 2b84023). The RTL, the netlists and ``REVISION`` are
release 1.9's and release 2.1's, and the placement and clock trees of both tops are the
same as before; the tops differ from the routed stage on. Release 1.10 is the block with
the new top layout, release 2.2 the derivative with its new top layout.

=====  ===========================================================  ==========
run    what                                                         level
=====  ===========================================================  ==========
C10    trunk report with the floor on release 1.9's and 2.1's       both
       layouts
E13    block's top, floor judged on scaled wires (stopped)          top
Z15    derivative's top, the same (stopped)                         top
E14    block's top, floor on the flow's extraction, no leaf bound   top
       (stopped)
E15    block's top, the floor as committed, in a copy               top
Z16    derivative's top, floor on the flow's extraction, in a copy  top
E16    block's top with ``REVISION`` 5 (not taken)                  top
E17    block's top, the layout of release 1.10                      top
Z18    derivative's partition and top, the layouts of release 2.2   both
W22    sign-off of the partition, ``--release``, four modes         partition
W24    sign-off of the derivative's partition, ``--release``        partition
R24    record run of the top                                        top
W23    sign-off of the top, ``--release``, four modes               top
R25    record run of the derivative's top                           top
W25    sign-off of the derivative's top, ``--release``              top
C11    the project's own checks on the block                        both
C12    the project's own checks on the derivative                   both
H14    hand-off of the block and its check                          both
H15    hand-off of the derivative and its check                     both
=====  ===========================================================  ==========

Cause
-----

The pads ahead of the gates are set at the clock tree for the slow corner, aimed at
1.80 ns, and after routing the trim takes pads out of any gate over 1.95 ns, aiming at the
window's middle. Every kit cell runs 2.2 to 2.4 times faster at the fast corner, so a gate
that ends low in its slow window is early at the fast one too. On release 1.9's top the
routed trim read the LMS gate at 1.952 ns and took out a ``buf_2`` of 0.129 ns, which left
it at 1.808 ns on the flow's extraction and at 1.804 ns slow and 0.791 ns fast in the trunk
report::

    [INFO FLW-0950] gates lms: clock pin at 1.952 ns on extracted wires, 0.129 ns of pads taken out

On the derivative's top the tree set the dish gates at 1.712 ns on placement estimates
(aim 1.76 ns), and routing brought them to 1.886 ns on the flow's extraction, 1.856 ns slow
and 0.801 ns fast in the trunk report. Release 1.8's LMS gate had ended at 1.877 ns and
release 2.0's dish gates at 1.860 ns.

The check
---------

The trunk report now misses when the earliest gate at the fast corner is reached sooner
than 0.820 ns (block) or 0.807 ns (derivative). C10 ran it on release 1.9's and release
2.1's routed tops::

    MISS fast earliest gate u_cg_lms reached at 0.791 ns, no sooner than the stated 0.820 ns
    trunk_report: FAIL, 7 misses
    MISS fast earliest gate u_cg_dish3 reached at 0.801 ns, no sooner than the stated 0.807 ns
    trunk_report: FAIL, 7 misses

The six other misses of each report are the fast-corner window, pending since release 1.0
(``trunk_report.fast_gate_arrival``).

The change
----------

After the routed trim has taken pads out, each gate group that the flow's extraction
reaches sooner than ``TRUNK_GATE_FAST_FLOOR`` at the fast corner (0.820 ns for the block,
0.807 ns for the derivative) is brought to the aim, 0.01 ns over it. The pad nearest the
gate takes the next smaller buffer where that reaches the aim, else the smallest pad cell
that reaches it at a corner ratio of 2.4 is put ahead of the gate, else the larger edit
that fits. An edit must keep the gate's slow arrival under the window's top (1.95 ns), and
the dish gates' edits must keep the partitions' latest leaf in the leaf window, since they
move it with them. The touched nets are routed again and the gates measured again, for up
to three rounds. The branch trim that follows gives the time back behind the LMS and
packer gates.

The trials
----------

E13 and Z15 judged the floor on wires extracted with sign-off's scaling (capacitance
x0.88 at fast, x1.12 at slow). In the flow these read the gates 0.035 to 0.060 ns sooner at
the fast corner and up to 0.065 ns later at the slow one than the trunk report does (dish
gates 1.940 / 0.786 ns against 1.875 / 0.821 ns), so nearly every edit was refused for the
slow side. A probe on release 1.9's final database read the gates with and without the
cut layers' resistance, and neither matched the trunk report (0.855 and 0.786 ns for the
dish gates against 0.821 ns). The flow's own extraction, which the routed trim already
times, read them 0.002 to 0.039 ns sooner at the fast corner on both tops and never later,
so the floor is judged on it. Both runs were stopped in their antenna rounds.

E14, on the flow's extraction, made the block's nearest dish pad a ``buf_1``, which took
the dish gates from 0.807 to 0.831 ns fast, but also the partitions' latest leaf from
4.795 to 4.853 ns, past the 4.85 ns leaf window, and it was stopped. The dish gates' edits
are now bounded by the leaf window.

E15, in a copy of release 1.9's build, left the dish gates alone, since no edit kept the
partitions' leaves in the window (the cap read 1.940 ns), and put a ``buf_2`` ahead of the
LMS gate::

    [INFO FLW-0955] gates lms: clock pin at 1.808 ns slow, 0.774 ns fast, floor 0.820 ns
    [INFO FLW-0957] gates lms: clk_dsp_pad_trunk_lms_fast_028910 (sg13g2_buf_2) put ahead of the gate for the fast floor
    [INFO FLW-0955] gates lms: clock pin at 1.925 ns slow, 0.823 ns fast, floor 0.820 ns
    [INFO FLW-0952] branch gate_lms: leaves at 4.844 ns on extracted wires, 0.160 ns of pads taken out

Z16, the derivative in a copy of release 2.1's build, made the pad nearest the hub and the
one nearest the LMS gate ``buf_1`` cells. Its partitions' leaves stayed at 4.733 ns at most
on the flow's extraction, so the leaf bound, added after Z16, does not bind there.

E16 was a full layout with ``REVISION`` 0x00000500. Its new synthesis changed the
placement and the trees, and the trunk report read the packer's leaves at up to 4.965 ns
and the block's skew at 0.280 ns, against release 1.9's 4.860 and 0.162 ns, with the gates
at 0.825 to 0.865 ns fast. It was not taken, and the change was reverted (be86543), so the
block keeps release 1.9's netlist and ``REVISION``.

E17 and Z18 are the release layouts, made by ``make`` from the committed tree in the build
folders.

Gate arrivals
-------------

The trunk report at sign-off's RC corners, slow / fast, in ns: C10 on release 1.9's and
release 2.1's layouts, C11 and C12 on the layouts of releases 1.10 and 2.2 (E17 and Z18,
whose DEFs are byte for byte those of E15 and Z16).

==============  =====================  =====================  =====================  =====================
gate            block, release 1.9     block, release 1.10    derivative, 2.1        derivative, 2.2
==============  =====================  =====================  =====================  =====================
``u_cg_dish0``  1.875 / 0.821          1.875 / 0.821          1.856 / 0.801          1.907 / 0.822
``u_cg_dish1``  1.876 / 0.822          1.876 / 0.822          1.856 / 0.801          1.907 / 0.822
``u_cg_dish2``  1.875 / 0.821          1.875 / 0.821          1.856 / 0.801          1.906 / 0.822
``u_cg_dish3``  1.876 / 0.822          1.876 / 0.822          1.856 / 0.801          1.906 / 0.821
``u_cg_lms``    1.804 / 0.791          1.912 / 0.835          1.873 / 0.813          1.873 / 0.813
``u_cg_pack``   1.950 / 0.873          1.951 / 0.873          1.931 / 0.858          1.931 / 0.858
leaves          4.699-4.860 /          4.699-4.860 /          4.586-4.760 /          4.594-4.790 /
                2.006-2.102            2.006-2.102            1.905-2.099            1.905-2.099
block skew      0.162 / 0.096          0.161 / 0.096          0.175 / 0.194          0.196 / 0.194
==============  =====================  =====================  =====================  =====================

The earliest gate at the fast corner moves from 0.791 to 0.821 ns in the block and from
0.801 to 0.813 ns in the derivative, and the trunk report's floor item passes on both::

    ok   fast earliest gate u_cg_dish2 reached at 0.821 ns, no sooner than the stated 0.820 ns
    ok   fast earliest gate u_cg_lms reached at 0.813 ns, no sooner than the stated 0.807 ns

In the block the LMS gate's extra pad is given back behind the gate, so every leaf and
skew figure stays within 1 ps of release 1.9's. In the derivative the dish gates' later
arrival carries the partitions' leaves with it: the latest leaf moves from 4.760 to
4.790 ns and the block's skew from 0.175 to 0.196 ns at the slow corner, within the 5.1 ns
and 0.7 ns bounds. The derivative's LMS gate pad became a ``buf_1`` as well, which the flow
read as 3 ps and the trunk report not at all.

Sign-off
--------

Each level's sign-off ran under the release bars in all four modes on the tree of commit
be86543, with only documents changed beside it. W22 began at 2b84023; no commit between
touches the partition's sources, constraints or layout. The derivative's partition was
built again by Z18, since its synthesis reads every file of its source copy and the
reverted ``REVISION`` change had touched that copy, and its DEF and timing views came out
byte for byte those of release 2.1 (Z14).

==========  ==============  =========================================  ==========================
run         level           verdict                                    setup / hold (ns)
==========  ==============  =========================================  ==========================
W22         dbf_dish        SIGNOFF PASS, 31 passed                    +0.303 slow / +0.123 fast
W24         dbf_dish_sq     SIGNOFF PASS, 30 passed                    +0.099 slow / +0.109 fast
R24         lychee_dbf      record, 28 passed, figures written         +0.150 slow / +0.080 fast
W23         lychee_dbf      SIGNOFF PASS, 32 passed                    +0.150 slow / +0.080 fast
R25         lychee_dbf_sq   record, 27 passed, figures written         +0.180 slow / +0.067 fast
W25         lychee_dbf_sq   SIGNOFF PASS, 31 passed                    +0.180 slow / +0.067 fast
==========  ==============  =========================================  ==========================

The block's top lost 16 ps of setup at the slow corner (+0.166 ns in W19). Its worst path
now runs from ``u_hub.error_map`` to ``u_lms.part_q_high[21]``, into the LMS engine,
whose leaves the routed trim set again after the gate's new pad; capture's setup rose by
7 ps and every hold figure is release 1.9's. The derivative's top gained 84 ps of setup
(+0.096 ns in W21, now on ``u_ahb.req_addr[11]`` to ``u_bridge.target_addr[1]``) and
21 ps of hold (+0.046 ns, now on ``u_packer.write_data[30]`` into ``u_beam0``), and its
routed repair added about 1,500 um2 of cells (825,884 against 824,360 um2). Power is
274.1 and 271.5 mW, and the IR drop 0.109% and 0.115%, as in release 1.9 and 2.1.

Own checks and hand-offs
------------------------

C11 on the block passed every check but the two pending items (the trunk report's
fast-corner gate window, 0.821 to 0.873 ns, and the partition's utilization, 52.76%): the
trunk report's new floor item, flat timing in four modes (+0.150 / +2.860 ns setup,
+0.236 / +0.050 ns hold), enables (+3.299 setup, +1.248 ns hold at the fast corner and
+3.009 ns at the slow one, where release 1.9 read +3.071 ns, since the LMS gate's clock
now comes 0.108 ns later), clock slew, configuration arrivals (``cfg_wdata`` 4.394 ns
against 5.05 ns less 0.1), ``scan_en`` settling (3.412 ns over 29,395 scan flops) and its
failing cases, scan shift of every chain and eight captures with their failing copies,
the four-state reset check, the mutant proofs, spares, the partition's bench and
abstract, and power and IR drop.
C12 on the derivative passed every check but its two pending items (gates at 0.813 to
0.858 ns fast, utilization 52.31%): the floor item, flat timing in four modes (+0.099 /
+2.662 ns setup, the partition's own worst path at the slow corner, and +0.270 / +0.067 ns
hold), enables, clock slew, configuration arrivals (``cfg_wdata`` 4.256 ns against
4.85 ns less 0.1), ``scan_en`` settling and its failing cases, scan shift and capture with
their failing copies, the four-state reset check, spares with the failing case behind a
macro, and the routed floorplan checks of both levels.

H14 wrote the block's hand-off from E17 and the partition's release 1.8 layout, and its
check passed at every level, corner and mode. Its top netlist differs from release 1.9's
hand-off (H12) in 57 cells: the new pad ``clk_dsp_pad_trunk_lms_fast_028910``, and 14
cells added, 17 removed and 25 of another type or size by the repairs after routing,
which the new pad's routes set off.

Not run or not checked
----------------------

* The floor is judged on the flow's extraction, which read the fast arrival 0.002 to
  0.039 ns sooner than the trunk report on the layouts measured here. A layout on which
  it reads later would pass the flow's floor and miss the trunk report's.
* A pad's resize is timed on its old wires before the edit. On the derivative's LMS gate
  the flow read it as 3 ps and the trunk report as none.
* The block's dish gates stay at 0.821 ns, 1 ps over the floor: no edit raised them
  without carrying the partitions' latest leaf past the 4.85 ns leaf window.
* ``REVISION`` was not raised, so releases 1.9 and 1.10, and 2.1 and 2.2, read alike.
* A metal-only change with the spare cells, which would have kept release 1.9's base
  layers, was not tried.
* E13, Z15 and E14 were stopped before sign-off, and E16 was not signed off.
H15 wrote the derivative's hand-off from Z18 under the derivative's cell names, and its
check passed at every level, corner and mode.
