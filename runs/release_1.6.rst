Release 1.6 (metal-only change of the timebase)
===============================================

Release 1.6 ends the timebase's second at a count of 67,499,999 or more and reads
``REVISION`` as 0x00000101, as a metal-only change of the top on release 1.5's base layers.
It is commit 051ba5e: one whole ``make signoff`` from a clean checkout with an empty build
folder (run W8, 17:43 to 18:54 UTC, 4,243 s), then ``make handoff`` (223 s) and ``make
handoff-check`` (57 s, pass; run H7), both from the changed top. Tag ``release-1.6``. **The
partition, release 1.5's top rebuilt from its scripts and the changed top are signed off**:
SIGNOFF PASS for each under ``--release``. The project's own checks pass but one, the trunk
report's fast-corner gate window, pending as since release 1.0, on release 1.5's top and on
the changed top alike.

What changed
------------

================================================  ==========================================
change                                            record
================================================  ==========================================
the second ends at a count of 67,499,999 or       Interface specification, section Time;
more; ``REVISION`` reads 0x00000101               Specification, section Metal-only change
                                                  of the timebase
the RTL, model, model tests, case generator and   ``eco/timebase/lychee_dbf.patch``, applied
packet checker of the change, as a patch          by ``make`` to a copy of the sources in
                                                  ``build/eco/source``
the layout change: a script on the top's          Runs, Metal-only change of the timebase
rebuilt routed database, from spare cells,
in the registered form
the change's own sign-off configuration with      ``eco/timebase/lychee_dbf.toml``
the top's limits, its ``[frozen]`` table from
the rebuilt base, and goals of no cell
removed, resized or moved
the base comparison by content with release       Specification, section Metal-only change
1.5's run W7, and the masks of the change         of the timebase
the project's own checks on the changed top and   ``eco/timebase_checks.mk``
the select search, in ``make signoff``
the hand-off from the changed top                 Integration notes, section Hand-off
CI applies the patch and runs the change's        README, section Building and testing
``lock,design,bench``
================================================  ==========================================

The frozen design's RTL, scripts and benches are release 1.5's: ``rtl/``, ``tb/``,
``tests/cases/`` and ``model/`` are as in commit 95a450a, and ``make`` rebuilds release
1.5's databases from them. The partition is not touched.

Verdicts of run W8
------------------

``make signoff`` ran each configuration under ``--release``::

    SIGNOFF PASS dbf_dish: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lychee_dbf: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS eco-lychee_dbf: 31 passed; not applicable: lock, rebuilt, faults
    partition 0, top 0, own checks 2, change 0, its own checks 2 (0 passes)

Both own-check sets fail only on the trunk report's six fast-corner gate lines (0.821 to
0.869 ns against 1.6 to 2.0 ns), the pending row ``trunk_report.fast_gate_arrival``. The
change's lock check is not applicable because the patched copy, the root of its run, has no
locked reference beside it; the top's run in the same ``make signoff`` compared the lock.
Between the levels and the change the run printed::

    base layers equal: 94 items in 2 levels
    select: _07432_, driven by _36725_
    eco-select-net-fails: the search fails on a netlist whose select has lost its driver, as it must
    eco-own-checks: failed: eco-check-trunk_report
    check-base-fails: both altered copies fail the base comparison, as they must

and the frozen probe read ``cells_added`` 2 with one more unconnected tie joined (the
change itself reads 1; Runs, Metal-only change of the timebase, section Frozen).

The rebuilt release 1.5 top equals W7's: DEF text and GDS shapes of both levels, and its
sign-off figures (setup +0.178 ns, hold +0.091 ns, 268.79 mW).

Masks
-----

``make eco-masks`` on W8's build (the same commit and build folder, after the run):

======  =========  =========  ==========  ==========
layer   shapes +   shapes -   vias +      vias -
======  =========  =========  ==========  ==========
Metal1  0          0          88          58
Via1    0          0          88          58
Metal2  356        273        366         222
Via2    0          0          278         164
Metal3  480        172        463         193
Via3    0          0          185         29
Metal4  166        26         185         35
Via4    0          0          0           6
Metal5  0          7          0           6
======  =========  =========  ==========  ==========

Nine masks: Metal1 by the pads of Via1 only; Via4 and Metal5 by removals only, on
``_07432_`` (the old select), ``_03883_`` (the inverted ``count[0]``) and
``u_control.count[0]``, which the router routed again whole. TopVia1 and above and the
front end are unchanged. 79 nets differ in their routing.

Before and after
----------------

==============================================  ==================  ==================
figure                                          release 1.5 (W7)    release 1.6 (W8)
==============================================  ==================  ==================
``REVISION``                                    0x00000100          0x00000101
seconds after a load of 67,500,000 or more      held up to 63.6 s   next sample time
setup slow, partition / top / flat              +0.088 / +0.178 /   +0.088 / +0.178 /
                                                +0.162 ns           +0.162 ns
hold fast, partition / top / flat               +0.126 / +0.091 /   +0.126 / +0.091 /
                                                +0.049 ns           +0.049 ns
paths from ``count``, setup slow / hold fast    +0.922 / +0.192 ns  +1.042 / +0.193 ns
the change's worst path, setup slow             none                +2.426 ns
                                                                    (``next_count`` into
                                                                    ``spare_17_flop``)
scan shift setup, partition / top               +19.07 / +18.87 ns  +19.07 / +18.87 ns
power of the block                              268.8 mW            268.8 mW
IR drop, partition / top                        0.054 / 0.141%      0.054 / 0.141%
clk_dsp insertion slow / fast                   4.893 / 2.147 ns    4.893 / 2.147 ns
block skew, slow                                0.235 ns            0.234 ns
gate pins slow / fast                           1.867 to 1.944 /    1.867 to 1.944 /
                                                0.821 to 0.869 ns   0.821 to 0.869 ns
E2 setup slow / hold fast                       +2.669 / +1.220 ns  +2.669 / +1.220 ns
mutants top, all / control                      26 / 18             26 / 18
coverage top, lines / branches                  97.64 / 97.20%      97.645 / 97.202%
top synthesized (sign-off's count)              35,789 cells        35,829 cells
spare cells of the top in use                   0                   33 (32 and a
                                                                    revision tie)
cells added / removed / resized / moved         (new layout)        1 / 0 / 0 / 0
==============================================  ==================  ==================

The change's figures are from its own sign-off configuration and the own checks on the
changed top; the partition's are release 1.5's, rebuilt. The block skew reads 1 ps lower on
the changed top; the cause was not looked for. Coverage counts the patched RTL's five new
lines and two new branches, all covered. The synthesized top has 40 more cells: the
patched RTL's compare of ``next_count`` and its register in place of the equality.

Not as asked
------------

* The top bench holds sign-off's maximum of twelve runs, so the boundary loads are a part
  of the ``seconds`` run rather than a run of their own.
* The direct form missed setup by 0.794 ns (run X4), so the registered form of the plan
  is used.
* Sign-off's ``frozen`` counts one cell added (the spare revision tie, which the base
  netlist holds with no connection); the layout keeps every base cell in its place, and
  the configuration sets no goal on that figure. The count is explained, not wrong, so no
  pending row.
* The masks were listed by ``make eco-masks`` on W8's build after the run, since ``make
  signoff`` does not run it.
* Nine masks, where keeping the untouched wires of three nets could have saved Via4 and
  Metal5; not tried.
* The antenna fallback that would join a cluster's diode is not written; no net needed
  one.
* The packet that starts at a bad load's own sample time is not exercised by the bench.

Pending rows that remain: ``trunk_report.fast_gate_arrival``.
