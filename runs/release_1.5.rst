Release 1.5 (ECO-ready base layers)
===================================

Release 1.5 gives both levels base layers that a metal-only change can use. It is commit
95a450a: one whole ``make signoff`` from a clean checkout with an empty build folder,
under sign-off's release bars (run W7, 13:38 to 14:28 UTC, 2,972 s), then ``make handoff``
(203 s) and ``make handoff-check`` (61 s, pass; run H6). Tag ``release-1.5``. **Both levels
are signed off**: SIGNOFF PASS for the partition and for the top under ``--release``. The
project's own checks pass but one, the trunk report's fast-corner gate window, pending as
since release 1.0.

What changed
------------

================================================  ==========================================
change                                            record
================================================  ==========================================
``REVISION`` at 0x000C: base-layer revision 1,    RTL freeze table of the README; Interface
metal revision 0 from eight tie cells behind      specification, section Registers
``metal_tie``, each with a spare tie of the
other value beside it
the top bench reads, writes and reads             this record, section Benches
``REVISION``, checks ERROR at every unmapped
word below 0x100, in the larger gaps, at wrong
sizes and unaligned addresses, and reads
``REVISION`` after every reset
spare-cell clusters at both levels, 35 in the     Specification, section Spare cells; Runs,
partition and 62 in the top, with an own check    Base layers of release 1.5
of every stage
the top's ``clk_pkt`` chains 4 to 6 dealt to      Specification, section Scan
4,815 flops each
both levels laid out anew on release 1.4's        Runs, Base layers of release 1.5
outlines, pins and pin order; the partition's
configuration budgets set from the new top
routed on release 1.4's views
================================================  ==========================================

Sign-off's ``[frozen]`` table of each level now starts from release 1.4's layout (the
partition's from its archived DEF, the top's from release 1.1's DEF, which release 1.4's
equals byte for byte) and keeps ports, pins, pin order and outline. Three things retire with
their premise, since the top is now laid out on the partition it carries: the top's rebuild
of release 1.1 byte for byte (``check-top-reproduced``), the comparison of partition views
with releases 1.2 and 1.3 (``check-dish-views``, and release 1.3's rebuild from its
commit), and the pending row ``dish_views.port_clock_arrival``. Release 1.4's commit still
builds release 1.4, and its partition layout and views are kept as generated files in
``flow/release_1.4``.

Benches
-------

The plan expected the top bench to check an ERROR at 0x000C and turn that check into one of
the value. The bench had no ERROR check at all, at 0x000C or elsewhere. Its ``writes`` run
now reads ``REVISION`` (0x00000100, OKAY), writes it and reads it unchanged, and 83
transfers that must answer ERROR in the first data-phase cycle: every unmapped word below
0x100, words at both ends and between of the gaps 0x0140 to 0x07FC and 0x5000 to 0x7FFC,
sizes 0 and 1, and unaligned word addresses, each read and written, each followed by a read
that shows nothing was reached. ``resets_all`` reads ``REVISION`` after every reset. The partition's bench drives only the
partition's own configuration port and never the block's register map, so it is unchanged. Each
new check fails on an RTL copy broken for it (0x002C mapped, one of the gaps mapped, the size
or the alignment check removed, a refused transfer passed on, ``REVISION`` cleared by reset),
and the ``REVISION`` checks fail on release 1.4's RTL, which answers ERROR there. Coverage of
the top rose to 97.64% of lines and 97.20% of branches, since the slave's decoder branches
are now reached.

The plan also had the tie cells' constant bits excluded from toggle coverage. Sign-off counts
lines and branches for this design, ``metal_tie`` has neither, and an exclusion that matches
nothing fails sign-off, so none is given (design review, finding L2).

Verdicts of run W7
------------------

::

    SIGNOFF PASS dbf_dish: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS lychee_dbf: 32 passed; not applicable: rebuilt, faults
    partition 0, top 0, own checks 2 (0 passes)
    trunk_report: FAIL, 6 misses

The six misses are the six gates at the fast corner (0.821 to 0.869 ns against 1.6 to
2.0 ns); every other own check passed: enables, clock slew, flat timing, floorplan figures,
configuration arrival, spare cells of both levels at every stage, scan shift of both levels
(4 and 8 chains), four-state reset, the ten mutant proofs, the partition bench, the
partition's abstract against release 1.4's and the equivalence of release 1.3's changed
modules. The survivors of the mutant draw are those of release 1.4, with the same
proofs and causes (Runs, Release 1.4, section Survivors): partition 11, 15, 28 of all and
100, 109, 111 of control logic; top 4, 9, 11, 23 of all and 94, 99 of control logic.

Before and after
----------------

==============================================  ==================  ==================
figure                                          release 1.4 (W6)    release 1.5 (W7)
==============================================  ==================  ==================
setup, slow: partition / top / flat             +0.174 / +0.049 /   +0.088 / +0.178 /
                                                +0.093 ns           +0.162 ns
hold, fast: partition / top / flat              +0.118 / +0.091 /   +0.126 / +0.091 /
                                                +0.115 ns           +0.049 ns
scan shift setup: partition / top               +18.88 / +19.20 ns  +19.07 / +18.87 ns
clk_dsp insertion, slow / fast                  4.869 / 2.135 ns    4.893 / 2.147 ns
clk_dsp skew, block / partition, slow           0.260 / 0.150 ns    0.235 / 0.106 ns
partition mean clk_dsp insertion, slow          2.414 ns            2.437 ns
clk_pkt mean arrival, top's registers, slow     1.769 ns            2.135 ns
partition utilization                           51.2%               51.7%
power, block / partition                        265.9 / 55.0 mW     268.8 / 55.5 mW
static IR drop, partition / top, worst rail     0.043 / 0.113%      0.054 / 0.141%
cell area, partition / top                      716,802 / 770,461   723,677 / 810,097
                                                um2                 um2
mutants, partition / top, all                   27 / 26 of 30       27 / 26 of 30
mutants in control logic, partition / top       17 / 18 of 20       17 / 18 of 20
coverage lines / branches, partition            99.75 / 99.41%      99.75 / 99.41%
coverage lines / branches, top                  97.44 / 96.58%      97.64 / 97.20%
==============================================  ==================  ==================

The partition's setup fell because its configuration budgets grew with the new top's
arrivals; its worst path is now the configuration read from ``cfg_addr``. Flat hold fell on
the block's own ``s*_axis_tdata`` inputs into the ingress registers at the fast corner: the
new ``clk_pkt`` tree reaches those registers at 1.001 ns against 0.876 ns, while the ports'
clock moved from 0.820 to 0.841 ns. The top's ``clk_pkt`` tree is 0.3 ns deeper. It now
also reaches the 17 spare flops on ``clk_pkt``, some of them up to 383 um from the flops whose
clock they take, which was taken for the likely cause; the tree was not analysed further
here. A later look at both trees found otherwise: the spare flops add no level, and the
tree builder's first branch point at the hub and the later partition view set the depth
(Runs, The top's clk_pkt tree in release 1.5). Insertion rose by 0.024 ns with the partition's tree, aimed
0.023 ns later so that its mean stays within 0.03 ns of release 1.4's (design review,
finding M3). Utilization, power and the top's drop rose with the spares (7,938 um2 a
partition, 14,062 um2 in the top) and the new top's repair. Each stays within its bound.

Spares, what they cost
----------------------

===============  =========  =================  ======================================
level            clusters   area               cost
===============  =========  =================  ======================================
partition        35         7,938 um2          utilization 51.2 to 51.7%, 0.5 mW
top              62         14,062 um2, and    cell area 770,461 to 810,097 um2 with
                            58 um2 of spare    the new layout's repair; block power
                            revision ties      265.9 to 268.8 mW
===============  =========  =================  ======================================

Every standard cell has a cluster within 189.1 um in the partition and 187.7 um in the top
(the spare check on every stage database, W7's own checks).

Trial metal-only change
-----------------------

A trial metal-only change on these base layers, not released, passed sign-off's ``frozen``,
``equiv``, timing, ``routing``, ``antenna``, ``drc`` and ``lvs`` checks at both levels in
scratch configurations with the levels' limits (runs X2 and X3, Runs, Trial metal-only
change). At the partition a spare flop and two spare gates give ``in_tready`` a register
stage; at the top the metal revision becomes 1 and a spare flop and two spare gates give the
packer's output enable a register stage, on a net of 2,260 um. ``base_layers`` kept 0
changes at both levels; frozen figures: partition 0 cells added, removed, resized or moved,
7 nets rerouted; top 1 cell added (not found in the instance lists, see the record; release 1.6 traced it
to the netlist count of the newly connected revision tie), 0
removed, resized or moved, 9 nets rerouted.

Not as asked
------------

* The plan set the configuration budgets from arrivals at the new top's tree stage. That
  estimate read release 1.4's own arrivals 0.5 to 0.9 ns early, so the budgets were set from
  the same top routed on release 1.4's partition views and measured flat (Runs, Base layers
  of release 1.5). ``make config-arrival-tree`` still gives the tree stage's figures.
* No toggle exclusion for the tie cells, as above.
* The top bench had no ERROR check to convert; the checks were added instead.
* No locked limit was found to misstate the requirements.

Pending rows that remain: ``trunk_report.fast_gate_arrival`` (0.821 to 0.869 ns at fast).
