Metal-only change of the timebase
=================================

Release 1.6 ends the timebase's second at a count of 67,499,999 or more, where release 1.5
ended it only at 67,499,999, and sets the metal revision to 1, as a metal-only change of
the top's routed release 1.5 database (Specification, section Metal-only change of the
timebase; Interface specification, sections Time and REVISION). This record gives the runs
that made it and their figures. The partition is not touched.

The runs
--------

=====  ==================================================  =====================================
run    what                                                command
=====  ==================================================  =====================================
X4     the direct form, timed on the rebuilt base          ``make eco-timing-trial``
X5     the registered form: layout, GDS and the masks      ``make eco-layout eco-masks``
B7     the patched top bench: twelve runs, coverage and    ``signoff run ... --only
       mutants on the patched RTL; the same bench on       design,bench,coverage,mutants``
       release 1.5's RTL
X6     sign-off of the change with ``--record`` (every     ``signoff run
       check but DRC, mutants and levels)                  eco/timebase/lychee_dbf.toml --record
                                                           --only ...`` in the patched copy
X7     the change's whole sign-off under ``--release``     ``signoff run
                                                           eco/timebase/lychee_dbf.toml
                                                           --release`` in the patched copy
C4     the project's own checks on the changed top         ``make eco-own-checks``
W8     the clean release run with the change               ``make signoff`` (Runs, Release 1.6)
=====  ==================================================  =====================================

X4 to X7 and C4 ran on this session's rebuild of release 1.5 from its scripts, whose DEF
files equal W7's byte for byte and whose GDS files equal W7's by content (``make
check-base``: 94 of 94 items equal). W8 rebuilt both levels again from a clean checkout, found
them equal to W7 by the same comparison, and made the same change: the same select, the
same 33 spares, the same nine masks (``make eco-masks`` on W8's build), the same frozen
figures and the same timing, with ``SIGNOFF PASS eco-lychee_dbf: 31 passed`` under
``--release`` (Runs, Release 1.6). The layout flow repeats exactly, so the figures below
hold for W8.

The select net (design review, N4)
----------------------------------

The ECO script (``eco/timebase/lychee_dbf.tcl``) takes the fan-in cones of the 64
``next_seconds`` and ``next_count`` flops and keeps the nets that depend on the 32 ``count``
flops alone. Its log on the routed base::

    eco: select _07432_, driven by _36725_ (sg13g2_and3_2), in the fan-in of 63 of 64 flops; not in u_control.next_count\[0\]$_DFFE_PP0P_
    eco: select load _36867_/A (sg13g2_and3_1)
    eco: select load _36861_/A2 (sg13g2_o21ai_1)
    eco: select load _36860_/A (sg13g2_nand2_1)
    eco: select load remap18970/A (sg13g2_nor2_1)
    eco: u_control.next_count\[0\]$_DFFE_PP0P_ takes the inverted count[0] at _36705_/A1

``make eco-select-net`` runs the same search (``eco/timebase/select_net.py``) over release
1.5's synthesized and routed netlists and requires one net of all 32 count bits that reaches
63 of the 64 flops, the same in both::

    flops  count bits  net  driver  loads
       63          32  _07432_  _36725_ (sg13g2_and3_2)  4
       63          16  _07428_  _36721_ (sg13g2_and4_1)  1
       63          11  _07420_  _36713_ (sg13g2_and3_2)  1
    select: _07432_, driven by _36725_

The next nets reach the same 63 flops but depend on 16 count bits or fewer: they are the
equality's own terms. So the equality is one net, and the change is metal-only within the
spares. ``make eco-select-net-fails`` gives the search a copy of the synthesized netlist
whose select has lost its driver, and passes only when the search then fails.

Timing first (design review, N2)
--------------------------------

The ECO script reports, before its edits and after its routing and extraction, the worst
path from every ``count`` flop, from every ``next_count`` flop and through the select, at
both corners (``reports/eco_paths.rpt``).

============================================  ===========  ===============  ================
path                                          base         direct form, X4  registered, X5
============================================  ===========  ===============  ================
from ``count``, setup at slow                 +0.922 ns    -0.794 ns        +1.042 ns
through the select, setup at slow (base:      +0.922 ns    -0.794 ns        +2.015 ns
``_07432_``; change: ``eco_second_end``)
``next_count`` into the spare flop, setup     none         none             +2.426 ns
at slow
from ``count``, setup at fast                 +4.596 ns    +3.896 ns        +4.628 ns
from ``count``, hold at fast                  +0.192 ns    +0.237 ns        +0.193 ns
from ``next_count``, hold at fast             +0.197 ns    +0.197 ns        +0.223 ns
through the select, hold at fast              +0.524 ns    +0.603 ns        +0.391 ns
(the same nets)
============================================  ===========  ===============  ================

The direct form missed setup at slow by 0.794 ns on ``count[10]`` to ``next_seconds[29]``
(a first allocation of the same gates, before the script grouped them by cluster, missed by
0.864 ns). The select feeds the seconds' incrementer, a ripple carry of 21 stages that takes
4.1 ns of the cycle: the synthesized equality gave the select 1.2 ns after ``count``, the
compare from spares 2.7 ns. A metal-only change can't resize a cell or add a buffer, so
the registered form is used: the compare takes ``next_count`` into ``spare_17_flop`` on
ungated ``clk_dsp``, and the incrementer starts from that flop's output. The worst path of
the change is ``next_count[24]`` into ``spare_17_flop/D`` at +2.426 ns.

X7 ended ``SIGNOFF PASS eco-lychee_dbf: 31 passed; not applicable: lock, rebuilt, faults``
(the patched copy has no lock to compare; the top's own configuration compares it). Its
timing (as X6) reads setup +0.178 ns at slow and hold +0.091 ns
at fast for the whole top, as release 1.5's W7; flat timing with the partitions (C4) reads
``clk_dsp`` setup +0.162 ns at slow and ``clk_pkt`` hold +0.049 ns at fast, as W7 within
2 ps. The change's paths are not the top's worst.

Spares used and left
--------------------

From ``reports/eco_spares.txt`` of X5, 32 spare cells in five clusters and the revision tie:

=====================  =====  ======================================================
cluster                cells  kinds
=====================  =====  ======================================================
``spare_0``            8      ``nand2`` x2, ``nor2`` x2, ``a21oi``, ``o21ai``,
                              ``and2``, ``mux2``
``spare_1``            6      ``nand2`` x2, ``nor2`` x2, ``a21oi``, ``o21ai``
``spare_17``           13     ``nand2`` x2, ``nor2`` x2, ``a21oi``, ``o21ai``,
                              ``inv`` x2, ``or2``, ``and2``, ``mux2``, flop, ``buf_4``
``spare_25``           3      ``a21oi``, ``o21ai``, ``nor2``
``spare_26``           2      ``nor2``, ``nand2``
``spare_revision_0``   1      tie-high for bit 0 of the metal field
=====================  =====  ======================================================

By the gates they make: 7 ``nand2``, 8 ``nor2``, 2 ``inv``, 2 ``and2``, 1 ``or2``, 4
``a21oi``, 4 ``o21ai``, 2 ``mux2``, 1 ``buf_4``, 1 flop; an ``a21oi`` or ``o21ai`` with one
input on the cluster's tie stands in for a ``nand2`` or ``nor2``, a ``mux2`` for an
``and2`` or ``or2``. Left: 1,029 of the top's 1,062 spare cells (the clusters' ties not
counted), 61 of its 62 spare flops, and all of the partition's. No diode was used: after
the router's antenna bridging, ``check_antennas`` found no violation (design review, N3).
The spare check with the change's list (C4) passes at both levels.

Masks
-----

``make eco-masks`` (X5) compares the change's GDS with the base's layer by layer:

===========  ===========  ===========  ============  ============
layer        shapes +     shapes -     placed +      placed -
===========  ===========  ===========  ============  ============
Metal1       0            0            88            58
Metal2       356          273          366           222
Via1         0            0            88            58
Via2         0            0            278           164
Metal3       480          172          463           193
Via3         0            0            185           29
Metal4       166          26           185           35
Via4         0            0            0             6
Metal5       0            7            0             6
===========  ===========  ===========  ============  ============

"Placed" counts via cells, whose pads are on both metals of the via. Metal1 changes only by
the pads of Via1 placements. Via4 and Metal5 change only by removals, on the three nets
that the router routed again whole and that had Metal5 before: ``_07432_`` (the old select,
now without loads), ``_03883_`` (the inverted ``count[0]``, which lost its load in
``next_count[0]``'s cone) and ``u_control.count[0]`` (which gained the bit-0 gate). Via3
and Metal4 carry the change's longer nets (``eco_second_end``, the bit-0 net and twelve
compare nets) and the ``next_count`` nets routed again. TopVia1, TopMetal1 and above, and every front-end layer,
are unchanged. The wiring of 79 nets differs.

Frozen
------

Sign-off's ``frozen`` check of the change (X6, X7): ``base_layers``, ports, pins, pin order
and outline unchanged; cells removed 0, resized 0, moved 0 (goals of the configuration),
cells added 1, nets rerouted 79. The ECO script's own comparison of every cell's master,
place and orientation with the base gives 0 added, removed, resized or moved.

The one cell added is ``spare_revision_0``. In the base netlist that sign-off writes of the
start DEF (``frozen/start.v``), the spare revision ties have no connection and stand as
``sg13g2_tiehi spare_revision_0 ();``, like the fill cells; the figure counts the cells of
the netlist, so the tie counts as added once the change connects it, while
``base_layers`` (the same cells in the same places) has 0 changes. ``make eco-frozen-probe``
shows it: a copy of the change's DEF with ``spare_revision_1`` also joined to a net of its
own reads ``cells_added`` 2 and ``base_layers`` still 0 changes. The release 1.5 trial's
one cell added (Runs, Trial metal-only change) has the same cause: it too connected
``spare_revision_0``, and the instance lists of both DEFs were equal. The figure counts
what it says, cells of the netlist, so no pending row is opened; the configuration sets no
goal on it.

Bench (B7)
----------

The top bench already has sign-off's twelve runs, so the boundary loads are a further part
of the ``seconds`` run: loads of 67,499,998, 67,499,999, 67,500,000, 0x7FFFFFFF and
0xFFFFFFFF with all four dishes streaming, each followed by reads of T, the count (against
T less the loaded T), ``TIME_SEC``, ``TIME_COUNT`` and ``REVISION``, and output packets
checked stamp and payload. All twelve runs take 9.0 s (8.8 s before); the ``seconds`` run
simulates 493 us (399 us before).

On release 1.5's RTL the patched bench fails ``writes``, ``seconds`` and ``resets_all``. The
first failing line, and the first of the timebase::

    ERROR: 388267.1 ns: AHB command 2316,  read 0x0000000c: read 0x00000100, expected 0x00000101 under mask 0xffffffff
    ERROR: 425417.1 ns: AHB command 2527,  read 0x00000014: read 67500024, 4269386664 above the stored 93080656, expected 4201886656 to 4201886743 more

after which ``TIME_SEC`` reads one second low and the output carries ``output sample count
67500064 is past the second``. A copy with only ``REVISION`` wrong fails the three runs on
``REVISION``; a copy with only the compare wrong (``==``) fails ``seconds`` on the count,
``TIME_SEC`` and the stamps. On the patched RTL all twelve pass.

Coverage 97.645% of lines and 97.202% of branches (release 1.5: 97.64 / 97.20%); mutants 26
of 30 and 18 of 20 in control, the same survivors as release 1.5's draw (4, 9, 11, 23; 94,
99), all in the partition, none drawn in ``top_control``.

The packet checker now takes a packet's sample time from the model's record that it
matches, since after a bad load the timestamp no longer gives T; its own check that a packet
starts on a packet boundary was dropped, because every record of the model starts on one and
a packet elsewhere matches none.

Weaknesses
----------

* The router routes every touched net again whole, so three nets that only gained or lost a
  pin change Via4 and Metal5. Keeping their untouched wires was not tried.
* The script stops on any antenna violation left by the router; joining a cluster's diode to
  such a net is not written, since no net needed one.
* The bench never loads a count at a packet's first sample time, so the packet that carries
  a fractional timestamp of 67,500,000 or more (Interface specification, Time) is not
  exercised.
* The change's sign-off runs from the patched copy, where the lock has nothing to compare
  (N/A); the top's own configuration compares it in the same ``make signoff``.
