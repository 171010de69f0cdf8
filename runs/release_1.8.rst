Release 1.8 (fault mends, new layouts)
======================================

Release 1.8 mends eight faults that legal inputs showed in the LMS engine, the pilot
schedule, the delay of an absent dish, two reset crossings and the release of ``hresetn``,
and lays both levels of the block out anew with the mended RTL on release 1.4's outline,
pins and pin order. Its sources carry release 1.6's timebase change, which they took in as
a patch of the sources (commit b14f5ae), and ``REVISION`` reads 0x00000300. Release 1.6's
metal-only change, its checks and release 1.5's base comparison left the build and CI; they
run at commit 9ff3cfa. The square derivative takes the same RTL and is recorded in Runs,
Square derivative.

=====  ===========================================================  ==========
run    what                                                         level
=====  ===========================================================  ==========
B9     top bench: each new test on the sources before the mends     top
       (b14f5ae) and after
B10    partition bench: the absent-dish test and the time loads     partition
       across a bring-up, before (b14f5ae, f902859) and after
E1     mended partition, first placement                            partition
E2     no padding in detailed placement                             partition
E3     partition with the final RTL (4c2952a), routed and its       partition
       views
U1     the flow's power recovery at global route                    partition
U2     area recovery after the tree                                 partition
U3     the repair's chain buffers stripped and repaired again       partition
E4     top on E3's views                                            top
E5     top with the configuration bounds, spare ties fixed at       top
       global placement
E6     top, spare ties fixed after legal placement                  top
E7     top, spare ties placed clear of each other                   top
E8     top, slow edges judged on the flow's extraction              top
E9     top, slow edges judged with the cut resistances              top
R16    record run of the partition (``--record``, every check but   partition
       DRC, LVS, mutants and levels)
W11    sign-off of the partition, ``--release``, four modes         partition
R17    record run of the top (first on E7: electrical miss; again   top
       on E9)
W12    sign-off of the top, stopped: ``lvs`` failed on the          top
       partition's GDS merged again after W11
W15    sign-off of the partition again, on its present GDS          partition
R20    the top's power recorded again with ``levels``               top
W16    sign-off of the top, ``--release``, four modes               top
C6     the project's own checks on E3 and E9                        both
H10    hand-off and its check                                       both
B11    the top's bench with tests for the survivors, ``--only       top
       lock,design,bench,coverage,mutants``
B12    the same on the square derivative's top                      top
=====  ===========================================================  ==========

The faults
----------

Each fault was a legal input at the ports with an outcome that the Interface specification
or the Specification did not allow. The mends are in commits 1a27ef0 and 4c2952a, the
documents' new sentences in f3f1db8 and e8bd545. Each test is a part of an existing run,
since both benches hold sign-off's twelve runs (run B9 for the top, B10 for the partition).

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - Fault
     - Cause
     - Change
     - Test: before / after
   * - pilot read inside a pilot window
     - ``lms_engine`` started a pilot access only with the engine idle, which a window
       never leaves (a round every 16 sample times keeps it busy for 19)
     - only pilot writes wait; reads use the pilot stores' odd cycles
     - ``+test=swap``, PILOT0[17] and PILOT1[200] inside windows: "took 397 wait states",
       then "no response, the access hangs" / pass
   * - ``pilot_enable`` cleared in the cycle that decides S + 112
     - the engine read ``pilot_enable`` again in a(T0), after the control had decided
       the round from it
     - the engine starts a round exactly when ``time_round`` marks it
     - ``+test=swap``, 18 trials around the deciding cycle: STATUS 0x18FF and 0x1CFF in
       3 of them / pass
   * - mu written just after a round starts
     - mu was latched at the first slot, a(T0) + 17
     - mu is taken in a(T0) and passed on at the first slot
     - ``+test=swap``: the beams from T0 + 8 differ / pass
   * - ``PILOT_START`` written during a window
     - the written start took the branch ahead of the window's countdown and opening
     - window length and next start are kept apart; a start taken at an opening
       replaces only its advance by P
     - ``+test=swap``: STATUS 0x12FF after a window of 48, beams differ / pass
   * - delay of an absent dish
     - the delay accumulator stands with the partition's gated clock
     - when the clock restarts while ``ctl_present`` is 0, a shift-add multiply brings D
       forward by rate times the change of T (35 or 36 cycles, no access answered
       meanwhile); the top keeps a bring-up's gate open 48 cycles first
     - partition ``+test=presence``: 10 mismatches on DELAY_NOW, and after the review's
       finding N1 22 more on time loads across a bring-up (on f902859) / pass; top
       ``+test=bringup``: Dint stood at about 0x69 / pass
   * - round starts closer than 16 sample times after a time load
     - the engine dropped or overlapped such a start while the control counted it
     - the control skips a round start fewer than 16 sample times after the last
     - ``+test=swap``: WEIGHT[0] 0x36a40fe9 against 0x369b102d / pass
   * - reset crossings
     - the packer's descriptor, the egress's sent counts, the AHB request, the write
       engine's descriptor and the counter snapshot were cleared by their source's reset
       while the partner could take them
     - no reset on those payloads; the egress refuses a toggle that comes with the
       packer's cleared flag, one stage later; the sent-count copy waits for a live flag
     - no bench can show it: in a simulation without delays every field clears at once;
       the mutant proofs of the partition's two crossings were brought up to the change
   * - ``hresetn`` release
     - the AHB slave's registers take ``hresetn`` directly, which had a bare maximum delay
       and a hold false path
     - ``hresetn`` is released synchronously to ``hclk`` within the AHB-Lite budget;
       recovery and removal are timed at those registers in every mode
     - no bench can show it; sign-off's timing in four modes (37 recovery and removal
       endpoints in ``func``, 47 in the test modes)

Both benches pass every run on the sources of this release: the top's twelve in about
10 s, the partition's twelve in about 21 s. The cases now wait for STATUS to show a dish
present after each bring-up instead of assuming the bring-up's length, and the top's
bring-up sweep spans 36 to 65 ``hclk`` cycles after the write, round the later edge; that
it straddles the edge was not measured.

Layouts
-------

The partition laid out with the mended RTL stopped in detailed placement (E1): with a site
of padding the legalizer left ``u_reader.delay[25]`` and ``[27]`` one site apart and its own
check refused the result, with and without the annealing step. Without padding (E2) it
placed at 51.4% and routed with +0.244 ns. E3 carries the final RTL; its repair after the
tree put an inverter pair on a scan chain, which the chain tracer does not pass, so the
chain lengths are now traced on the placed DEF.

The first top on E3's views (E4) routed with +0.208 / +0.105 ns, but the project's checks
found ``cfg_wdata`` arriving at 5.135 ns flat against its 5.05 ns budget less 0.1 ns, and
two REVISION ties 24 and 30 um from their spare ties, against 20 um. The top's repairs now
hold the bus to the partitions' configuration pins within their budgets less 0.2 ns (the
square derivative's bounds, now a script of the block), and the spare ties are set beside
their ties and fixed once the placement is legal: fixed at global placement they were off
the sites (E5), and two bits' ties stood side by side (E6), so each spare takes the
nearest free place. E7 then read ``cfg_wdata`` at 4.154 ns and passed the spare check.

Sign-off's record run on E7 failed one slew: ``_57825_/A`` at 2.516 ns against 2.507 ns,
at the end of a 2.8 mm net from a ``buf_4`` repair buffer. The flow's extraction read that
net at 1.42 ns, because the layout database keeps every cut layer's resistance at 0, where
sign-off takes the technology LEF's. A routed step that judged edges on the flow's wires
found nothing (E8). With the LEF's cut resistances and the slow corner's capacitance times
1.12 it reads 2.474 ns, and the step makes the buffer a ``buf_8`` (2.111 ns, E9).

.. list-table::
   :header-rows: 1

   * - level
     - run
     - setup slow / hold fast, flow
     - utilization placed / routed
     - cells, cell area
   * - partition
     - E3
     - +0.398 / +0.137 ns
     - 51.3% / 52.76%
     - 46,159, 738,655 um2
   * - top
     - E9
     - +0.146 / +0.099 ns
     - n/a
     - 48,107, 786,760 um2

Partition utilization
---------------------

The routed partition holds 738,655 um2 of cells in 1,399,960 um2 of core less the macros,
52.76% against the Specification's 52% (51.3% placed). Release 1.7's read 723,677 um2
(51.7%). The delay catch-up adds about 9,800 um2 of synthesized cells (65 registers, a
26-bit adder, the count of due updates and the multiplexers into the tracker), and the
crossings' payload registers, which now have no reset, each take a tie cell on their
reset pin. The outline, 1956.96 by 873.18 um, is release 1.4's and the top's floorplan
follows it, so the core cannot grow.

Three attempts to win the area back failed:

* U1, the flow's own power recovery at global route (``RECOVER_POWER`` 100), stopped
  because the flow's step asks for one power report with both corners loaded (STA-0103).
* U2, ``repair_timing -recover_power 100`` after the tree with 0.3 ns kept on every path,
  resized 1,031 cells (872 down) and gave back 0.2 points.
* U3, stripping the repair's 3,253 chain buffers (``rebuffer*``) after the tree and
  repairing again, removed them and put 4,087 back, 713 um2 more than before.

Of the cells, 80,500 um2 are repair and port buffers and inverters, 44,000 um2 of them in
repair chains, which the repair rebuilds as fast as they are taken. The miss stays open in
``signoff/pending`` (``floorplan_figures.partition_utilization``). E3 is released with it.

Sign-off
--------

The partition's record run (R16) and sign-off (W11) passed. The top's first full run,
stopped in DRC, had failed ``lvs``: the partition's GDS had been merged again after W11
(a new layout of the partition from floorplan on, after a trial had touched the stamp of
its configuration, gave the same DEF and views but a GDS of other bytes, since the
merge writes its date), and sign-off takes a hardened partition only with the GDS it
signed off. W11 was run again on that GDS (W15), and the top's GDS rule no longer
merges it again on its own (commit 6233ebe). The top's record run R17 had also left out
``levels``, so it recorded the top's power alone (46.4 mW); R20 recorded the power again
with ``levels``. The derivative's record runs had the same gap (Runs, Square derivative).

::

    SIGNOFF PASS dbf_dish: 31 passed; not applicable: rebuilt, levels, faults          (W11, W15)
    ERROR lvs: inside/dbf_dish: nothing shows that this macro is clean                 (W12, stopped)
    SIGNOFF PASS lychee_dbf: 32 passed; not applicable: rebuilt, faults                (W16)

Sign-off's timing by mode, slow / fast corner, in ns:

===========  ==========  ===================  ===================
mode         level       setup                hold
===========  ==========  ===================  ===================
``func``     partition   +0.303 / +1.327      +0.332 / +0.123
             top         +0.043 / +2.412      +0.261 / +0.084
``shift``    partition   +19.255 / +21.379    +0.332 / +0.123
             top         +17.283 / +21.052    +0.261 / +0.084
``capture``  partition   +19.255 / +21.379    +0.332 / +0.123
             top         +1.283 / +5.343      +0.261 / +0.084
``atspeed``  partition   +0.303 / +1.327      +0.332 / +0.123
             top         +0.043 / +2.412      +0.261 / +0.084
===========  ==========  ===================  ===================

============================================  ================  ================  ==========
figure                                        release 1.7 (W9)  release 1.8       bound
============================================  ================  ================  ==========
power of the block at the workload            268.8 mW          272.3 mW          289.0 mW
partition power                               55.5 mW           56.5 mW
static IR drop, partition / top               0.054% / 0.141%   0.050% / 0.112%   1.5% each
top's ``clk_dsp`` mean arrival, slow          n/r               4.761 ns
port skew, top / partition                    n/r               0.084 / 0.078 ns  0.3 ns
recovery in ``func``, top, slow               n/r               +1.207 ns         >= 0
removal in ``func``, top, slow                n/r               +0.614 ns         >= 0
mutants, partition                            27 / 30, 17 / 20  27 / 30, 18 / 20  26, 14
mutants, top                                  26 / 30, 18 / 20  26 / 30, 14 / 20  26, 14
coverage, partition, lines / branches         99.75 / 99.41%    99.76 / 99.45%    90%
coverage, top, lines / branches               97.64 / 97.20%    98.14 / 97.33%    90%
beam / dish cycles a sample, LMS loop         2.0 / 0.934 / 36  2.0 / 0.935 / 36  2, 1, 38
synthesized cells, partition / top            38,282 / 35,829   39,194 / 35,928   40,000
DRC, LVS                                      clean             clean
============================================  ================  ================  ==========

The removal in ``func`` at the slow corner is ``hresetn`` at ``u_ahb.state[2]``, and the
worst recovery there is the packer's released reset; ``hresetn``'s recovery at the AHB
slave reads +3.898 ns at the fast corner. The top's control mutants sit at the bar: three of
its survivors are in the mended logic (the restart of a bring-up's open cycles on a time
load, the update left out after a catch-up's product, and the presence term of a time
jump), and want better tests of the top bench (README, Open items).

Own checks
----------

The project's own checks on E3 and E9 (run C6; ``make own-checks`` in pieces, since
``power_ir`` reads the top's sign-off report):

::

    trunk_report: FAIL, 6 misses          (fast gates 0.820 to 0.880 ns, pending as since release 1.0)
    enable_report: PASS
    clock_slew: PASS
    flat_timing: PASS                     (four modes, slow and fast)
    floorplan_figures: FAIL, 1 misses     (MISS partition utilization 52.76%, at most 52.0%)
    config_arrival: PASS                  (cfg_wdata 4.154 ns plus 0.1 within 5.050 ns)
    scan_enable: PASS                     (29,262 scan flops; rise 3.425 ns, fall 3.272 ns)
    spares: PASS                          (both levels, every stage)
    check-scan_enable-fails, scan-shift, scan-capture-fails, xprop, mutant-proof (ten of ten),
    bench-dish, check-dish-abstract: pass
    power_ir: PASS (272.31 mW at most 289.0; IR drop 0.050% + 0.112%)

Flat timing in ns, slow / fast corner:

===========  ===================  ===================
mode         setup                hold
===========  ===================  ===================
``func``     +0.043 / +2.360      +0.246 / +0.069
``shift``    +17.282 / +21.000    +0.246 / +0.069
``capture``  +1.282 / +5.343      +0.246 / +0.069
``atspeed``  +0.043 / +2.360      +0.246 / +0.069
===========  ===================  ===================

``capture`` reads +1.282 ns where release 1.7 read +16.557 ns. ``hresetn`` now carries the
tester's 16 ns input budget against ``hclk`` in that mode, and its paths through the test
bypasses into ``clk_dsp`` registers keep their 24 ns bound, in which the timer counts the
input budget, so they have 8 ns left where they had 24.

The trunk report at sign-off's RC corners: gates 1.877 to 1.972 ns at slow and 0.820 to
0.880 ns at fast, insertion 4.887 ns, block skew 0.262 ns.

Not run or not checked
----------------------

* The bench cannot show the two reset-crossing faults or a release of ``hresetn`` off an
  ``hclk`` edge: there is no gate-level simulation with delays.
* That the top's bring-up sweep straddles the later rise of ``ctl_present`` was not
  measured.
* The back-pressure tolerance of ``m_axis`` (17 cycles a period, derived with the
  descriptor toggle's extra stage) was not measured again.
* No top-level test loads T during a bring-up's 48 open cycles; the restart of those
  cycles is covered by reading alone, and its mutants survive.
* Hand-off (H10) ran after W16 from the same layouts (``make handoff``, ``make
  handoff-check``): PASS, 33 files, read at every level, corner and mode.

Tests after the sign-off
------------------------

The tops' control mutants sat at the bar at sign-off (14 of 20), and five survivors were in
the mended logic. Tests added after the sign-off, in commit 91d8b71 (``+test=bringup`` and
``+test=swap``), take every dish through the absent-delay ramp (the old test used dish 3,
and sign-off draws its mutants per dish), load T with every dish present and a rate
committed, load T about 40 cycles into a bring-up's open cycles and read STATUS, and hold a
window of 16,400 sample times. Each was seen to fail on a copy of the RTL with its mutant
made by hand. The bench passes 12 of 12 runs in 10.1 s. ``signoff run --only
lock,design,bench,coverage,mutants`` on both tops (B11, B12; SIGNOFF PARTIAL, every check
run passes) now reads 27 of 30 and 16 of 20 mutants caught, lines 98.24% and branches
97.44%. Two survivors in the mended logic remain: ``update_taken`` stuck at 0
(``dish_reader.sv:202``), which shows only when a catch-up's product lands in an even cycle
while a time jump is held, and an inverted constant in the restart of the open cycles
(``top_control.sv:473``), whose hand-made copy hung every bring-up and so is not the one
sign-off builds. The whole sign-off of release 1.8 (W15, W16) ran with the bench before
these tests.
