Partition sign-off
==================

Run S1 of the run table: the whole sign-off of ``dbf_dish`` on the layout of commit
7f7fce2 (frozen RTL, TAPS = 2), with ``--record``, which wrote ``runs/signoff.csv``. The
verdict is SIGNOFF OPEN: every check passes but the mutant bar over all modules, which is
on the pending list.

The last lines of its report::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    6 of 6 items passed, 21 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  bench        15 of 15 items passed, 33 s
    PASS  crossings    6 of 6 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 110 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  electrical   19 of 19 items passed, 122 s
    PASS  corners      12 of 12 items passed, 122 s
    PASS  slack        42 of 42 items passed, 122 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  routing      6 of 6 items passed, 231 s
    PASS  clocks       16 of 16 items passed, 316 s
    PASS  constrained  19 of 19 items passed, 316 s
    PASS  exceptions   3 of 3 items passed, 316 s
    PASS  sdc          21 of 21 items passed, 316 s
    PASS  lvs          11 of 11 items passed, 446 s
    PASS  power        4 of 4 items passed, 494 s
    PASS  macros       11 of 11 items passed, 562 s
    PASS  ir           2 of 2 items passed, 615 s
    PASS  gatesim      22 of 22 items passed, 665 s
    PASS  rtl          7 of 7 items passed, 723 s
    OPEN  mutants      1 of 2 items passed, 1137 s
    PASS  drc          3 of 3 items passed, 1437 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dbf_dish (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, fau

=================================  ===============
figure                             S1
=================================  ===============
setup slack, slow, func            +0.223 ns
hold slack, fast                   +0.062 ns
setup slack, slow, shift           +19.21 ns
clk_dsp latency, mean              2.528 ns
clock skew at registers            0.109 ns
clock slew at registers, typical   55.7 ps
static IR drop                     0.043%
power, workload                    42.6 mW
lines and branches covered         99.1%, 97.0%
mutants caught                     25 of 30, 18 of 20
DRC and router violations          0, 0
=================================  ===============

Sign-off's utilization (59.3%) counts macros with the cells; the specification's figure,
standard cells over the core less the macros, is 51.0% from the flow's report.

The five surviving mutants, each worked through by hand: an unreset first stage of a
count synchronizer, a lost reset of the parser's beat register and a one-cycle hold of a
descriptor request change no port under any legal input, because the clock runs through
every reset and the clk_dsp side samples the request in any case; an inverted bit of the
discard count's snapshot toggles between copies and is never read; and a term of the
engine's descriptor start is equivalent, but its proof did not finish in the time given.

Not judged here: flat timing across the levels and the trunk, which the project's own
checks cover at the top.
