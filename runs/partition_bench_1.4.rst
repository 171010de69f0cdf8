Partition testbench, release 1.4
================================

For release 1.4 the partition's bench reaches the delay-phase table port. Release 1.3's
bench checked the taps in every cycle, but it moved the row only as its commits and ramps
happened to, never read the table back while the taps were judged at a constant delay, and
never wrote a row in the cycle in which the row register loads it (Design review, findings
T2 and T3). Three runs now end with a phase of row steps, table reads and table writes
behind a real-time stream, at an integer delay of 140 samples. The RTL is release 1.3's
(commit 08b1628, run W5) and unchanged. Every run keeps its checks and at least its length,
and there are still twelve runs.

Figures come from ``signoff run`` on a copy of ``signoff/dbf_dish.toml`` and
``designs/dbf_dish.json`` whose netlist, layout and start files are W5's, first with
``--only design,bench,coverage,mutants -j 4`` and then with ``--only gatesim -j 4``. The
draw is sign-off's own and the same as W5's.

New checks
----------

Each new check follows from a sentence of the Specification or the Interface
specification. Every row that the new phases visit is first written with a tap 0 that no
other row has, so that a wrong row changes the taps. ``tap_data`` and the ``sum_`` outputs
are judged in every cycle against the model, as in every other run, and the table writes
keep their candidate rows (old or new) as before.

===========================  ===================  ====================================================  ==========================================
check                        runs                 what is done                                          sentence behind it
===========================  ===================  ====================================================  ==========================================
single-bit row steps         ``time_step``,       for each bit of the row index, a commit to a row      Specification, sections FIR (the row is
                             ``datapath``         with the bit clear, one step up by that bit and one   Dfrac bits 23 to 16) and Reads of the
                                                  down, then the same from a row with the bit set, so   delay-phase table (a read whenever the row
                                                  that only that bit flips (1 to 128 rows, 32 steps     index differs from the row register's)
                                                  in all)
multi-bit row steps          ``time_step``,       24 steps of 3, 5, 15, 85, 126, 129, 170 and 255       as above
                             ``datapath``         rows, up, down and as flipped bits
a row for one sample time    ``time_step``,       8 commits to the row next to the one in use with a    as above
                             ``datapath``         rate of one row per sample time back across it, so
                                                  the row in use comes back after one sample time
table read-back              ``registers``,       24 reads of both words of other rows and of the row   Specification, section Reads of the
                             ``datapath``         in use, the requests rising in even and odd cycles;   delay-phase table (the row register never
                                                  the data and the taps are checked                     takes the macro's output after a
                                                                                                        configuration read); Interface
                                                                                                        specification, section Configuration port
writes to the row in use     ``registers``,       12 rounds of a write of both words of the row in      Interface specification, sections Where
                             ``datapath``         use, then a write of another row                      requests meet (a row written in sample
                                                                                                        time T is read from T + 1 on) and
                                                                                                        Configuration port
a write in the load cycle    ``registers``,       12 commits to a new row, each followed by word 1 of   Specification, section Reads of the
                             ``datapath``         that row's new value; 8 of the 12 are requested in    delay-phase table (such a write counts as
                                                  a(T) or a(T) + 1 of the row's first sample time, so   coming after the load, so the next even
                                                  the write is taken in the odd cycle in which the      cycle reads again)
                                                  row register loads the old row
===========================  ===================  ====================================================  ==========================================

The bench also checks that each new phase could see a wrong row. Each row change, read and
write is watched, and at least one of the sample times after it must have a single
candidate that the row before (or the row read back, or the other row written) would have
missed. The ``registers`` run watched 57 of them and ``datapath`` 145, in which 948 and
2,514 sample times told the rows apart, and ``time_step`` watched 88 with 1,552. Fewer than
four writes in the load cycle fail the run.

One check was made stricter. A written row was accepted in either its old or its new form
up to and including the sample time of its ``cfg_ack``, and is now required in its new form
from that sample time on. Read from the RTL, the partition uses it one sample time earlier
still, because the write is taken two cycles before the acknowledge and the datapath's next
read of the row follows it. The Interface specification, section Configuration port, now
says so, and that a table read never changes the taps in use. Every run passes with the
stricter window.

Planted faults
--------------

The kinds of fault that the top's draw has in the table port were planted by hand, one at
a time, in a scratch copy of ``rtl/dish/dish_phase_table.sv`` in the build folder. To
show that the new phases catch them by themselves, a scratch copy of the bench ran
``datapath`` (seed 6) with its earlier part cut to the setup. With no fault it passes.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - fault
     - release 1.3's runs
     - first failing line of the new phase
   * - ``row_index_held`` bit 0 inverted where it is compared
     - ``resets_both``
     - ERROR: 40177.788 ns: tap_data 09dcf0b4 for T 2683 polarization 0, expected 0e91f4b2 (1 candidates)
   * - bit 1
     - ``resets_alone``, ``resets_both``
     - the same check, at T 2805
   * - bit 2
     - pass
     - the same check, at T 2927
   * - bit 3
     - ``resets_dsp``
     - the same check, at T 3049
   * - bit 4
     - ``workload``, ``time_step``
     - the same check, at T 3171
   * - bit 5
     - ``resets_dsp``
     - the same check, at T 3293
   * - bit 6
     - ``workload``, ``resets_dsp``, ``resets_alone``
     - the same check, at T 3415
   * - bit 7
     - ``datapath``, ``time_step``
     - the same check, at T 3531
   * - ``row_fetch`` stuck at 1 where the row register loads
     - pass
     - ERROR: 64861.244 ns: tap_data 0529fdf0 for T 4349 polarization 0, expected 05ecfe8d (1 candidates)
   * - ``row_fetch`` stuck at 0
     - all twelve
     - ERROR: 27154.524 ns: tap_data 00000000 for T 1804 polarization 0, expected 050cfdec (1 candidates)
   * - ``access_taken`` stuck at 0
     - ``registers``
     - ERROR: 64846.428 ns: cfg_ack without a request waiting for it (req 0 pending 0 acked 1)
   * - ``row_stale`` never set
     - ``datapath``
     - ERROR: 70446.876 ns: tap_data ff17fe04 for T 4726 polarization 0, expected fe8ffe29 (1 candidates)
   * - ``row_stale`` cleared before it is set in the same edge (finding T3 undone)
     - pass
     - ERROR: 75469.500 ns: tap_data fc00fc94 for T 5065 polarization 0, expected fc49fc80 (1 candidates)
   * - ``row_index_held`` loaded in every cycle but the one in which the row register loads
     - pass
     - ERROR: 61216.508 ns: tap_data 3e5ec1a2 for T 4103 polarization 0, expected 3ed0c130 (1 candidates)
   * - ``row_stale`` stuck at 1, or never cleared
     - pass
     - passes; both are equivalent to the RTL (below)

The middle column names the runs that fail with the fault before the point at which
release 1.3's run ended. A fault in a bit of ``row_index_held`` needs a step in which only
that bit of the row index flips. Release 1.3's runs made such steps by chance, in their
commits and ramps, for every bit but bit 2. The fault in ``row_index_held``'s load
condition is the top's draw's 102, which only the row left for one sample time shows: the
port then compares the returning row index with a stale copy, skips the read and keeps the
row in between.

Survivors of W5's draw
----------------------

The draw is unchanged, and the new checks catch none of W5's survivors.

===  =========  ================================================  ===================================================
#    draw       mutant                                            verdict with the new checks
===  =========  ================================================  ===================================================
109  control    ``u_phase_table.row_stale`` stuck at 1            survives; proved equivalent at module level
11   all        stage 1 of a write-count synchronizer bit has no  survives, as in W5
                reset
15   all        the staging gate's ``scan_en`` inverted           survives, as in W5
28   all        the write engine's ``enable`` stuck at 1 in       survives, as in W5
                ``begin_descriptor``
100  control    bit 8 of the index receiver's ``written`` stuck   survives, as in W5
                at 0
111  control    the parser's ``beat_valid`` has no reset          survives, as in W5
===  =========  ================================================  ===================================================

Mutant 109 makes the port read the table in every even cycle, as release 1.2 did. The
Specification (section Reads of the delay-phase table) says that the row register keeps
the value that a read would have returned, so the extra reads change nothing, and no test
can catch the mutant. Sign-off's own proof cuts the macro out, so it cannot see that the
extra reads return what the row register already holds. ``tests/proofs/table_row_stale.py``
(run by ``make mutant-proof``) decides it: a miter of the port and its variant, with one
table shared by both and a read data register each that changes only on a read, as the
kit's macro does, proves by k-induction (SBY, smtbmc with z3) that every output of the port
stays equal from a reset with every input free, the phase included, except for the extra
read enables themselves. It proves the top's mutant 94 (``row_stale``'s next value stuck at
1) the same way. Three planted controls fail it: ``row_stale`` stuck at 0, a row load that
clears ``row_stale`` in the edge of a table write (finding T3 undone), and 109 with the row
register loaded in every odd cycle. Before that script, a scratch miter and a run of the
equivalence checker with the table port's pair model (about 15 minutes) had found the same.

Figures
-------

===================================  ========================  ========================
figure                               W5 (release 1.3)          this bench
===================================  ========================  ========================
mutants caught, all modules          27 of 30                  27 of 30
mutants caught, control logic        17 of 20                  17 of 20
lines covered                        99.75% (786 of 788)       99.75% (786 of 788)
branches covered                     99.41% (338 of 340)       99.41% (338 of 340)
runs                                 12                        12
all runs in the bench check          2.39 s                    2.99 s
gate-level runs                      24 of 24 pass             24 of 24 pass
===================================  ========================  ========================

The runs with a new phase got longer in simulated time: ``registers`` from 94 to 128 us,
``datapath`` from 214 to 271 us and ``time_step`` from 92 to 134 us. The other nine are as
they were. Coverage does not move, because release 1.3's runs already reached every line
and branch of the table port. 123 further runs of the three changed tests passed, with
seeds 100 to 140, random start states and ``clk_pkt`` phases from 0.07 to 7.71 ns.
``tb/dish/run.sh`` passes all twelve runs in 2.8 s, against 2.7 s before the change on the
same machine.

Sign-off's gate-level runs of the new bench pass: all twelve runs on W5's synthesized and
final netlists, each from three random starts and from all ones, with ``$urandom``
reseeded (24 of 24 items, in 218 s).

Not done
--------

The equivalence checker was not run with a free phase, which only the SBY proof covers. The
planted faults were run on RTL only, and at one seed each with the new phase alone. The
other survivors (11, 15, 28, 100 and 111) were left to their proofs, and no check was
written for them.
