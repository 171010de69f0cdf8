Release 1.0
===========

**Release 1.0 is not signed off.** Neither level reached SIGNOFF PASS.

Release 1.0 is commit 16624cc: the commit on which one whole ``make signoff`` ran from a
clean checkout with an empty build folder (run W1), followed by ``make handoff`` and
``make handoff-check`` on the same build (run H1), and on which CI passed in a fresh clone
with an empty home folder (6 min 59 s). Later commits add only these records, the README
and the integration notes' figures, and one corrected note text of the hand-off manifest.

Verdicts of run W1
------------------

==============  ==============  ========================================================
level           verdict         checks
==============  ==============  ========================================================
``dbf_dish``    SIGNOFF OPEN    28 pass, DRC and LVS included; open: mutants
``lychee_dbf``  SIGNOFF OPEN    29 pass, DRC and LVS of the whole block included; open:
                                levels, which follows the partition's OPEN
==============  ==============  ========================================================

The project's own checks
------------------------

Seven of eight pass on the same layouts: the enable report (E2), flat timing of both
levels in sign-off's RC corners, clock slew, the floorplan figures, scan shift through
all twelve chains, the four-state reset check and the module-level proof of the
equivalent partition mutant. The trunk report (E1) fails on the six fast-corner gate
arrivals and meets every slow-corner figure and every insertion and skew bound at both
corners.

Pending list
------------

==================================  ==============================================================
item                                cause
==================================  ==============================================================
``dbf_dish:mutants:all``            25 of 30 mutants caught, 26 needed. One survivor is equivalent,
                                    proved at module level, but sign-off's own proof stops
                                    undecided; four show at no port under the tests tried, with no
                                    proof (Runs, Partition mutants).
``trunk_report.fast_gate_arrival``  The gates are reached at 0.804 to 0.872 ns at the fast corner,
                                    against 1.6 to 2.0 ns. Kit cells run 2.2 to 2.4 times and wire
                                    1.24 to 1.38 times faster there, against the window's 1.25; of
                                    three attempts the best reached 1.00 to 1.04 ns and was not
                                    taken (Runs, Clock trunk at the fast corner).
==================================  ==============================================================

Hand-off
--------

``make handoff`` wrote both levels' GDS, the partition's and the block's LEF, the
partition's Liberty at slow, typical and fast, both netlists, SPEF of both levels at
three corners, the SDC of both levels in both modes, the pin order, the trunk and enable
reports and a manifest (Runs, Hand-off views). ``make handoff-check`` passed at every
level, corner and mode. The partition's Liberty (nominal extraction) and the block's
SPEF (partitions as abstracts) are estimates.

Not run
-------

No ``--release`` run, which would fail on the open items. No planted fault (no
``[[fault]]`` is listed). No silicon exists. The partition's Liberty views are written from
one nominal extraction at every corner, so the top's sign-off timing rests on them as an
estimate; flat timing of both netlists in sign-off's RC corners (own checks) is the
reference and passes.
