Release 1.1
===========

**Release 1.1 is signed off at both levels:** ``dbf_dish`` and ``lychee_dbf`` reached
SIGNOFF PASS in one clean run. Two items of the project's own checks stay open (below).

Release 1.1 is commit 883e0c1: the commit on which one whole ``make signoff`` ran from a
clean checkout with an empty build folder (run W3), followed by ``make handoff`` and
``make handoff-check`` on the same build (run H2), and on which CI passed in a fresh clone
with an empty home folder (11 min 23 s, at the second attempt; the first stopped on a
run that sign-off could not start, Runs, Whole sign-off of release 1.1). Later commits add
only these records, runs/signoff.csv as ``--record`` wrote it, the README and the
integration notes.

Changes since release 1.0
-------------------------

* The partition has a self-checking testbench of its own, which is its sign-off bench;
  the top-level bench is no longer an extra bench of the partition. Alone it catches 28
  of 30 mutants over all modules and 18 of 20 in control logic, and covers 99.7% of lines
  and 99.4% of branches (Runs, Partition testbench).
* A second survivor, 11, is proved equivalent at module level (``make mutant-proof``).
* The Interface specification states the values the partition holds where it had left
  them open, and the bounds of the bring-up threshold and of a first packet's writes.
* The partition's Liberty views are written from wires extracted in each corner's RC.
  The partition's layout is unchanged; the top's was rebuilt, since its synthesis and
  repair read the views (Runs, Partition timing views per corner).
* The RTL is unchanged (frozen at 4c585a5).

Verdicts of run W3
------------------

==============  ==============  ========================================================
level           verdict         checks
==============  ==============  ========================================================
``dbf_dish``    SIGNOFF PASS    29 pass, DRC and LVS included
``lychee_dbf``  SIGNOFF PASS    30 pass, ``levels`` and DRC and LVS of the whole block
                                included
==============  ==============  ========================================================

Pending list
------------

==================================  ==============================================================
item                                cause
==================================  ==============================================================
``trunk_report.fast_gate_arrival``  The gates are reached at 0.819 to 0.869 ns at the fast corner,
                                    against 1.6 to 2.0 ns. Kit cells run 2.2 to 2.4 times and wire
                                    1.24 to 1.38 times faster there, against the window's 1.25; of
                                    three attempts the best reached 1.00 to 1.04 ns and was not
                                    taken (Runs, Clock trunk at the fast corner).
``dish_bench.time_step``            A design fault found by the partition's bench: after a time
                                    load that moves T by exactly two, one sample time's FIR
                                    history uses x(s - 2) for x(s - 1). The run stays in the bench
                                    as a listed miss of ``make bench-dish``; the RTL is frozen for
                                    this release (Runs, Partition testbench).
==================================  ==============================================================

The row ``dbf_dish:mutants:all`` of release 1.0 is closed and removed.

Hand-off
--------

``make handoff`` (155 s) wrote the same set of files as in release 1.0, the partition's
Liberty now extracted in each corner's RC, and ``make handoff-check`` (51 s) passed at
every level, corner and mode. Every pin of the block's abstract is where release 1.0 had
it. The block's SPEF still sees the partitions as abstracts, so timing of the block from
the partition's Liberty is an estimate; flat timing of both netlists in sign-off's RC
corners is the reference and passes.

Not run
-------

No ``--release`` run (Runs, Whole sign-off of release 1.1). No planted fault. No silicon
exists.
