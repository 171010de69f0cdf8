Release 1.7 (capture and at-speed timing)
=========================================

Release 1.7 times the scan capture cycle and at-speed capture as modes of their own,
``capture`` and ``atspeed``, at both levels, on release 1.6's layouts. It is commit
4eb7364: one whole ``make signoff`` from a clean checkout with an empty build folder (run
W9, 20:53 to 22:22 UTC, 5,340 s), then ``make handoff`` (240 s) and ``make
handoff-check`` (76 s, pass; run H8). CI (``.ci/run``, clean clone, empty HOME) passed on
4eb7364 in 746 s. Tag ``release-1.7``. **The partition, release 1.5's top rebuilt from its
scripts and the changed top are signed off in all four modes**: SIGNOFF PASS for each
under ``--release``. The project's own checks pass but one, the trunk report's fast-corner
gate window, pending as since release 1.0, on both tops.

What changed
------------

=================================================  ==========================================
change                                             record
=================================================  ==========================================
an SDC per level for ``capture`` and ``atspeed``;  Integration notes, section Constraints by
their clock, port and crossing entries in both     mode; Runs, Capture and at-speed timing
levels' and the change's configurations
the tester protocol                                Integration notes, section Test protocol
flat timing, the enable report and clock slew in   ``scripts/signoff_checks/``
all four modes; the ``scan_en`` settling report
and its failing case
capture cycles in the scan simulation and three    ``scripts/scan_shift.py``,
failing copies                                     ``tests/scan/``
release 1.6's bench on packets off their           ``eco/boundary_probe.mk``
boundary, in ``make signoff``
the hand-off with an SDC per mode, read by         Integration notes, section Hand-off
``make handoff-check`` in every mode
=================================================  ==========================================

No RTL, layout script, layout or locked limit changes. ``rtl/``, ``tb/``, ``flow/``,
``model/`` and ``eco/timebase/lychee_dbf.patch`` are as in commit 051ba5e.

Verdicts of run W9
------------------

``make signoff`` ran each configuration under ``--release``::

    SIGNOFF PASS dbf_dish: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lychee_dbf: 32 passed; not applicable: rebuilt, faults
    base layers equal: 94 items in 2 levels
    SIGNOFF PASS eco-lychee_dbf: 31 passed; not applicable: lock, rebuilt, faults
    select: _07432_, driven by _36725_
    eco-own-checks: failed: eco-check-trunk_report
    check-base-fails: both altered copies fail the base comparison, as they must
    eco-boundary-probe: the bench passes the patched sources and fails on packets off their boundary, as it must
    partition 0, top 0, own checks 2, change 0, its own checks 2 (0 passes)

Both own-check sets fail only on the trunk report's six fast-corner gate lines (0.821 to
0.869 ns against 1.6 to 2.0 ns), the pending row ``trunk_report.fast_gate_arrival``. Among
the own checks::

    flat_timing: PASS                      (four modes, slow and fast, both tops)
    enable_report: PASS                    (four modes, both tops)
    scan_enable: PASS                      (both tops; 3.658 ns rise, 3.458 ns fall)
    the scan_en check failed on a bound of 1 ns, as it must
    the scan_en check failed on the cut pin, as it must
    CAPTURE PASS lychee_dbf: 8 of 8 captures held every claim   (both tops)
    CAPTURE FAILING COPIES PASS lychee_dbf: 3 of 3 broke their claim

Setup and hold by mode (W9)
---------------------------

Slow / fast, ns. Partition and tops by sign-off with the partition's views; flat by the
project's flat timing of both netlists with their SPEF. ``func`` and ``shift`` equal
release 1.6's run W8 to the picosecond.

==========  ===========  ===================  ===================  ===================  ===================
level       check        ``func``             ``shift``            ``capture``          ``atspeed``
==========  ===========  ===================  ===================  ===================  ===================
partition   setup        +0.088 / +1.324      +19.068 / +21.287    +19.068 / +21.287    +0.088 / +1.324
partition   hold         +0.336 / +0.126      +0.336 / +0.126      +0.336 / +0.126      +0.336 / +0.126
top         setup        +0.178 / +2.692      +18.872 / +21.142    +16.557 / +21.066    +0.178 / +2.692
top         hold         +0.315 / +0.091      +0.315 / +0.091      +0.315 / +0.091      +0.315 / +0.091
changed     setup        +0.178 / +2.692      +18.872 / +21.142    +16.556 / +21.065    +0.178 / +2.692
changed     hold         +0.315 / +0.091      +0.315 / +0.091      +0.315 / +0.091      +0.315 / +0.091
flat        setup        +0.162 / +2.624      +19.048 / +21.210    +16.557 / +21.066    +0.162 / +2.624
flat        hold         +0.234 / +0.049      +0.234 / +0.049      +0.234 / +0.049      +0.234 / +0.049
==========  ===========  ===================  ===================  ===================  ===================

The worst paths of each mode and corner, and what differs from ``func`` with the path
that makes it, are in Runs, Capture and at-speed timing; W9 read every figure there
unchanged (``scripts/mode_compare.py`` on W9's timing tables gives for ``capture`` and
``atspeed`` output identical to that on runs Y1 and Y2). ``runs/release_1.7_modes.txt``
holds that output on W9 for ``shift``, ``capture`` and ``atspeed`` against ``func`` at
both corners, for the partition, the top and the changed top: for each kind of check the
worst path of the mode, ``func``'s worst, and the paths that are new or whose slack moved
by more than 5 ps. In short:

* ``atspeed`` equals ``func`` on every setup, hold and port check at both levels. It
  differs only where ``test_mode`` switches a mux: the partition's recovery (+0.492 ns
  slow, ``rst_dsp_n`` to ``u_ingress.u_counters.count_discard[12]``; +2.592 ns fast) and
  removal through the bypasses (+0.714 / +0.250 ns; the worst removal, +0.412 / +0.162 ns,
  is ``func``'s ``rst_pkt_n`` to ``pkt_reset_stage``); the top's recovery, every
  register from a reset pin under the 24 ns bound (+16.557 / +21.066 ns, ``rst_dsp_n``
  to ``u_lms.part_q_high[8]``); and flat ``hclk`` setup, +2.164 against +1.857 ns,
  since ``func``'s worst ``hclk`` path, from ``u_reset.u_sync_pkt.stage2`` into
  ``u_ahb.u_sync_pkt.stage1``, does not exist with ``test_mode`` 1.
* ``capture`` has ``func``'s hold at every endpoint and its setup at the 40 ns period;
  the top's worst setup is the reset pins' 24 ns bound.

Enables in the new modes: the six regional gates close setup at slow and hold at both
corners, in ``atspeed`` with ``func``'s slacks (setup +2.669 ns, ``u_cg_pack``; hold
+1.220 ns fast, ``u_cg_lms``), in ``capture`` setup +34.285 ns. The staging-FIFO bank
gates' enables, checked in sign-off's setup and hold at the gate cells, read setup +4.055
ns and hold +0.666 ns in the partition's ``atspeed``.

``scan_en`` settling, flat, slow: 3.658 ns rise and 3.458 ns fall at
``u_dish2/u_weighting.weight[0][29]``, against 24 ns, over 28,988 scan flops, 6 regional
and 8 bank gates, on both tops.

Hand-off (H8)
-------------

``make handoff`` wrote 26 files and the manifest, among them an SDC per level for each of
``func``, ``shift``, ``capture`` and ``atspeed``; ``make handoff-check`` read the block
and the partition at slow, typical and fast in each of the four modes (24 sessions, 198
``ok`` lines) and passed.

``make handoff`` took the block from the change's layout, which it made again, and W9
had also made it again once, for the frozen probe, after the change's sign-off. The cause:
the rule of the top's GDS (``flow/lychee_dbf.mk``) takes the phony target
``check-dish-abstract`` as a prerequisite, so every make that needs the top's GDS merges
it again (22:31:19 in H8); the GDS is then newer than the base comparison's stamp, and the
comparison, the base copy and the change's layout follow. The flow is deterministic: the
remade DEF has the checksum of the one that W8 and W9 signed off (sha256 beginning
061f3f87e725), and the base comparison found the rebuilt layers equal each time. The fix,
an order-only prerequisite, is left for a release that may touch the flow's files; release
1.7 keeps them as release 1.6 had them.

Pending
-------

``trunk_report.fast_gate_arrival`` only (``signoff/pending``): 0.821 to 0.869 ns at the
fast corner against 1.6 to 2.0 ns, as in runs W7, W8 and W9. No locked limit was found to
misstate the requirements, and no new mode showed a violation, so no constraint was
mended for one and no metal-only change was needed.
