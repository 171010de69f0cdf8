Capture and at-speed timing
===========================

Release 1.7 adds two timing modes at both levels, ``capture`` and ``atspeed``, on release
1.6's layouts: the partition and release 1.5's top rebuilt byte for byte, and the top with
the timebase change. No layout, RTL or layout script changes. This record covers the runs
made on the way to the release run W9 (Runs, Release 1.7): sign-off's timing and crossings
in all four modes at each level (Y1 to Y3), the record runs (R12, R13, X8), the project's
own checks in the new modes (C5) and the packet boundary probe of release 1.6's bench
(B8). Y1 to Y3 and C5 ran in the working tree on the builds of release 1.6's clean run W8,
which the working tree's build folder holds byte for byte (DEF of both levels, the changed
top's DEF and the partition's views compared by checksum).

Constraints
-----------

Each level has ``constraints/NAME.capture.sdc`` and ``constraints/NAME.atspeed.sdc``
(Integration notes, section Constraints by mode).

* ``capture``: the ``shift`` SDC with ``scan_en`` held 0 and ``test_mode`` 1, every clock
  at 40 ns, setup uncertainty 1.2 ns and hold 0.05 ns, 16 ns at every port each way.
* ``atspeed``: the ``func`` SDC with ``scan_en`` held 0 and ``test_mode`` 1, the
  functional periods, uncertainties and port budgets (at the partition the configuration
  budgets too), without the branch that frees the test pins for the layout flow.
* At the top, in both: each path from ``rst_dsp_n``, ``rst_pkt_n`` and ``hresetn`` bounded
  to 24 ns with ``-ignore_clock_latency`` and no hold check; crossings as in ``shift``
  (``clk_pkt`` and ``hclk`` each with ``clk_dsp``, both ways, no ``clk_pkt`` to ``hclk``),
  40 ns in ``capture`` and 7.407 ns in ``atspeed``, no hold between clocks.
* At the partition, in both: ``rst_dsp_n`` and ``rst_pkt_n`` stay clocked inputs with
  their hold checks (16 ns in ``capture``, 2.963 and 4.0 ns in ``atspeed``); crossings
  40 ns and 7.407 ns.

The configurations (both levels and the timebase change) give ``capture`` a clock entry
of 40 ns with [0.05, 1.2] ns and a port entry of 16 ns, and ``atspeed`` clock entries of
the functional periods and uncertainties and the functional port entries: the locked
limits name only ``func`` and ``shift``, and each new entry equals the entry it mirrors.
``signoff validate`` read each configuration as valid before any timing run.

Crossings
---------

The first top run (Y2) failed ``crossings`` in both new modes on one crossing: the packet
domain's released reset ``u_reset.pkt_released_q`` into the first stages of
``u_reset.u_sync_partner`` and ``u_reset.u_sync_running`` on ``clk_dsp``. In ``func`` the
``reset`` entry of that register names ``func`` alone, and in ``shift`` the crossing does
not exist (``scan_en`` blocks the data pins). With ``scan_en`` 0 it is the same two-flop
structure as in ``func``, so both top configurations list it for ``capture`` and
``atspeed`` under scheme ``reset``. Sign-off then passed 17 of 17 crossing items at both
tops (runs Y2 and Y3) and 10 of 10 at the partition (Y1), with the three reset pins listed
under ``other`` for the new modes (design review, finding D1).

Sign-off's timing by mode (Y1 to Y3)
------------------------------------

``signoff run ... --only timing,crossings -j 4`` on each configuration. All pass in every
mode and corner, the typical corner included. Setup and hold in ns, slow / fast, register
and port checks together:

==========  ===========  ===================  ===================  ===================  ===================
level       check        ``func``             ``shift``            ``capture``          ``atspeed``
==========  ===========  ===================  ===================  ===================  ===================
partition   setup        +0.088 / +1.324      +19.068 / +21.287    +19.068 / +21.287    +0.088 / +1.324
partition   hold         +0.336 / +0.126      +0.336 / +0.126      +0.336 / +0.126      +0.336 / +0.126
top (1.5)   setup        +0.178 / +2.692      +18.872 / +21.142    +16.557 / +21.066    +0.178 / +2.692
top (1.5)   hold         +0.315 / +0.091      +0.315 / +0.091      +0.315 / +0.091      +0.315 / +0.091
changed     setup        +0.178 / +2.692      +18.872 / +21.142    +16.556 / +21.065    +0.178 / +2.692
changed     hold         +0.315 / +0.091      +0.315 / +0.091      +0.315 / +0.091      +0.315 / +0.091
==========  ===========  ===================  ===================  ===================  ===================

``func`` and ``shift`` read as in release 1.6 (runs W7, W8).

What differs from ``func``, endpoint by endpoint (``scripts/mode_compare.py`` on each
run's timing tables; slack moved by more than 5 ps):

* Partition, ``atspeed``: setup, hold and the port checks equal ``func``'s at every one of
  their 11,364, 11,338 and 170 endpoints at both corners. Only recovery and removal move,
  at 5,576 of 5,578 endpoints: with ``test_mode`` 1 the reset ports reach every register
  through the bypass, where in ``func`` the local reset stages drive them. Worst recovery
  +0.492 ns at slow (``rst_dsp_n`` to ``u_ingress.u_counters.count_discard[12]``, 2.918 ns
  below ``func``'s slack at that register) and +2.592 ns at fast (``rst_pkt_n`` to
  ``u_ingress.u_engine0.write_index[17]``); worst removal +0.412 ns at slow and +0.162 ns
  at fast, on ``rst_pkt_n`` to ``pkt_reset_stage``, as in ``func``; through the bypass
  the worst removal is +0.714 ns at slow and +0.250 ns at fast (``rst_dsp_n`` to
  ``u_weighting.product_iq[1][21]``). These are the recovery and removal checks at every
  partition register that sign-off had not timed at the functional period (design
  review, finding D2).
* Partition, ``capture``: hold and removal as in ``atspeed``; setup and recovery at the
  40 ns period, worst setup +19.068 ns (``cfg_req`` to ``u_config.delay_rate[18]``),
  worst recovery +19.071 ns.
* Top, ``atspeed``: worst setup, hold and port checks equal ``func``'s at both corners.
  Setup differs at 10 endpoints, all paths from a reset pin, now bounded to 24 ns
  (``rst_pkt_n`` to ``u_ahb.u_sync_pkt.stage1``, ``rst_dsp_n`` and ``rst_pkt_n`` to the
  partitions' reset pins); 8 endpoints are new (the partition antenna cells on the reset
  nets, reached through the bypass), 17 leave (the synchronizers' outputs that the bypass
  replaces). All 6,474 recovery endpoints move, since every one is reached from a reset
  pin through a bypass: worst +16.557 ns at slow (``rst_dsp_n`` to
  ``u_lms.part_q_high[8]``), against ``func``'s +1.060 ns from ``u_reset.u_sync_dsp``.
  There is no removal check (the pins have none, as the protocol waits after each edge).
* Top, ``capture``: hold as in ``func``; setup and recovery at 40 ns, the worst being the
  reset bound, +16.557 ns.

The ``hclk`` setup in flat timing is the one figure of ``atspeed`` that is not ``func``'s
(+2.164 ns against +1.857 ns at slow). ``func``'s worst ``hclk`` path, +1.857 ns in flat
timing and in sign-off's tables alike, is the 8 ns bound from
``u_reset.u_sync_pkt.stage2`` (``clk_pkt``) to the AHB slave's synchronizer
``u_ahb.u_sync_pkt.stage1``; with ``test_mode`` 1 that path does not exist, so the next
``hclk`` path sets the figure (in sign-off's tables ``ahb_haddr[10]`` to
``u_ahb.ahb_hresp``, +2.376 ns, the same in both modes).

Staging-FIFO bank gates (finding D5): their enables are checked at the gate cells'
``GATE`` pins inside sign-off's setup and hold. In the partition's ``atspeed`` run the
worst is setup +4.055 ns at slow and hold +0.666 ns at fast
(``u_ingress.u_engine1.u_staging.u_gate``), in ``capture`` setup +35.095 ns and hold
+0.666 ns, the same as ``func``'s hold.

The record runs (R12 dish, R13 top, X8 the change, ``--record`` without DRC, mutants and
levels) wrote the new figures to ``runs/signoff.csv``: timed endpoints, exceptions and
excepted endpoints double with the two modes (partition 24 exceptions, tops 52), the
longest maximum delay rises to 89.407 ns at the tops (the sum over the tops' bounds), and
every other figure is release 1.6's. X8 first ran in a copy of the patched sources that
lacked the patched synthesis and the partition's sign-off report, and failed ``size``,
``equiv``, ``gatesim`` and ``lvs`` and read 46.9 mW of power (the top alone); with both
copied in from W8's build it passed and read 268.8 mW, and only its figures were kept.

The partition views
-------------------

The views are written in the layout flow's session (``flow/dbf_dish/timing_view.tcl``), one
corner a session, from the functional SDC with the flow's variable that frees the test
pins set. ``make view-modes`` reads each view's constraint arcs: at slow, typical and fast
``scan_en`` and ``test_mode`` each have setup and hold arcs on ``clk_dsp`` and ``clk_pkt``,
and every ``scan_in`` has them on its chain's clock. A pin held by case analysis would have
none, and ``scan_in`` reaches only the scan flops' scan data pins, which ``scan_en`` 0
blocks. So each view merges the arcs of both values of both test pins (design review,
finding D6). With the ``test_mode`` arcs deleted from a copy of the fast view, the reader
says that the view holds one value of ``test_mode``. Sign-off takes one view per corner, so
the top's sign-off in every mode uses these merged views; the project's flat timing in all
four modes is the check for paths through a partition's reset and test ports.

Own checks in the new modes (C5)
--------------------------------

Flat timing of the whole hierarchy (``scripts/signoff_checks/flat_timing.py``, both
netlists and SPEF, sign-off's RC corners), release 1.5's top; the changed top reads the
same within 1 ps:

========  ======  =================  =================  =================  =================
mode      corner  ``clk_dsp``        ``clk_pkt``        ``hclk``           worst
                  setup / hold       setup / hold       setup / hold       setup / hold
========  ======  =================  =================  =================  =================
func      slow    +0.162 / +0.315    +0.178 / +0.234    +1.857 / +0.493    +0.162 / +0.234
func      fast    +3.261 / +0.091    +2.624 / +0.049    +3.814 / +0.169    +2.624 / +0.049
shift     slow    +20.126 / +0.315   +19.048 / +0.234   +19.264 / +0.493   +19.048 / +0.234
shift     fast    +21.840 / +0.091   +21.210 / +0.049   +21.379 / +0.169   +21.210 / +0.049
capture   slow    +16.557 / +0.315   +17.203 / +0.234   +17.441 / +0.493   +16.557 / +0.234
capture   fast    +21.066 / +0.091   +21.210 / +0.049   +21.379 / +0.169   +21.066 / +0.049
atspeed   slow    +0.162 / +0.315    +0.178 / +0.234    +2.164 / +0.493    +0.162 / +0.234
atspeed   fast    +3.261 / +0.091    +2.624 / +0.049    +3.814 / +0.169    +2.624 / +0.049
========  ======  =================  =================  =================  =================

Enable report (the six regional gates, setup at slow, hold at slow and fast): in
``atspeed`` every slack equals ``func``'s (setup +2.669 ns at worst, ``u_cg_pack``; hold
+1.220 ns at fast, ``u_cg_lms``), in ``capture`` setup is +34.285 ns and hold as in
``func``. Every enable is launched by its one register.

``scan_en`` settling (``make check-scan_enable``, design review, finding D3): flat, both
netlists with their SPEF, slow corner, the ``shift`` SDC's driver, loads and derates with
``scan_en`` free and ``test_mode`` 1, from the port edge at 0 ns:

==============  ======  ==============  ==============
kind            pins    latest rise ns  latest fall ns
==============  ======  ==============  ==============
scan flops      28,988  3.658           3.458
regional gates  6       1.119           1.140
bank gates      8       2.459           2.381
==============  ======  ==============  ==============

The latest pin at both edges is ``u_dish2/u_weighting.weight[0][29]``'s ``SCE``, through
about 27 stages of the ``scan_en`` tree, against the bound of 24 ns. The changed top reads
the same. ``make check-scan_enable-fails`` ran the check with a bound of 1 ns (it failed:
``MISS rise: latest arrival 3.658 ns, bound 1.000 ns``) and on a copy of the netlist and
SPEF with ``u_cg_pack``'s ``SCE`` cut (it failed: ``MISS rise: 1 scan-enable pins not
reached by scan_en, such as ['u_cg_pack.u_cell/SCE']``). Writing that case showed that
the checks' SPEF reader took a pin that its net no longer connects as a warning only; it
now fails the read.

Capture cycles in the scan simulation (``make scan-shift-top``, on the routed netlists,
no delays): after the full shift, ``scan_en`` 0 and one test period, one pulse on one
clock pin, one test period, ``scan_en`` 1, one more period, then the shift out. One
regional gate is loaded closed (its enable flop loaded 1, as the enables pass an
inverter), the other five open; flops whose data input is a tie are loaded with the
opposite value, so those under open gates must change. Eight captures, on release 1.5's
top:

===================  ============================  ===========================  =================================
capture              (a) other domains kept        (b) behind the closed gate   (c) changed / tied flops changed
===================  ============================  ===========================  =================================
``clk_dsp``, dish0   14,543 of 14,543              2,667 of 2,667               3,600 of 11,778 / 120 of 120
``clk_dsp``, dish1   14,543 of 14,543              2,667 of 2,667               3,684 of 11,778 / 120 of 120
``clk_dsp``, dish2   14,543 of 14,543              2,667 of 2,667               3,872 of 11,778 / 120 of 120
``clk_dsp``, dish3   14,543 of 14,543              2,667 of 2,667               3,737 of 11,778 / 120 of 120
``clk_dsp``, LMS     14,543 of 14,543              1,270 of 1,270               4,085 of 13,175 / 121 of 121
``clk_dsp``, packer  14,543 of 14,543              485 of 485                   4,521 of 13,960 / 141 of 141
``clk_pkt``, packer  14,058 of 14,058              485 of 485                   534 of 14,445 / 59 of 59
``hclk``, LMS        27,620 of 27,620              1,270 of 1,270               13 of 98 / 4 of 4
===================  ============================  ===========================  =================================

The changed top gives the same figures but one tied flop fewer in each ``clk_dsp``
capture (the spare flop that the change uses) and 3,599, 3,871 and 4,520 changed in three
of them. ``make scan-capture-fails`` runs three broken copies with ``u_cg_dish0`` closed,
each of which fails its claim: ``clk_dsp`` and ``clk_pkt`` pulsed together (claim (a):
14,008 of 14,543 kept), the gate's enable loaded open (claim (b): 1,626 of 2,667 kept), and
no pulse (claim (c): 0 changed).

Release 1.6's packet checker (B8)
---------------------------------

Release 1.6's patch removed the packet checker's packet-boundary check and relies on a
packet off its boundary matching no expected record. ``make eco-boundary-probe`` builds the
patched sources and a copy of them whose packer and frame latch start each packet one
sample late (``eco/boundary_probe.patch``), and runs the ``seconds`` and ``packets`` runs
of the top bench on both. The patched sources pass both (0.8 s and 0.5 s); the copy fails
both, first on the packet: ``ERROR: 14213.3 ns: unexpected output packet: stream
0x00b0b000, seconds 63, count 42467041 (sample time 4294967041)`` (``seconds``, 1,343
mismatches over 340 packets) and ``ERROR: 11309.3 ns: unexpected output packet: stream
0x00b0b000, seconds 3, count 1249 (sample time 202501249)`` (``packets``). The probe is
part of ``make signoff``.

Weaknesses
----------

* The capture simulation has no delays; it checks function, not timing. All six regional
  gates gate ``clk_dsp``, so in the ``clk_pkt`` and ``hclk`` captures claim (b) repeats
  claim (a). The gate-open copy loads the enable open; it does not tie the gate's pin in a
  netlist copy. The partition has no capture test of its own; its flops are inside the
  top's captures.
* The ``scan_en`` report measures the slow corner's late arrival only, and finds its pins
  by the name ``SCE``; the exact pin counts would catch a missing pin.
* The boundary probe shifts every packet by one sample; a single stray packet among
  correct ones, and a stray packet whose stream, second and count equal a record of
  another load in the same case, are not probed. It builds the bench as ``tb/run.sh``
  does, not as sign-off's bench check does.
* Sign-off times the top in every mode with the same merged partition views; only flat
  timing separates the test pins' values inside the partitions.
