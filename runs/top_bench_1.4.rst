Top-level testbench for release 1.4
===================================

Release 1.3's top (run W5) missed the mutant bar by one, 25 of 30 against 26, because its
new table port brought mutant 30 into the draw and no run moved the delay-phase row by
exactly 16 rows between two table reads. The RTL stays as released. The bench gains three
phases, each appended to an existing case, so it keeps its twelve runs and their names:
row steps in ``test=read_window``, table reads at a constant delay in ``test=writes`` and
counter reads at a stated bound in ``test=packets``. Measured with ``signoff run CONFIG
--only design,bench,coverage,mutants -j 4`` and ``--only gatesim -j 4`` from the
repository's root, where CONFIG is a copy of ``signoff/lychee_dbf.toml`` whose design file,
partition views and layout files are release 1.3's (run W5). The figures before are W5's
own. The draw is sign-off's own in both, and its mutant numbers are W5's.

Each appended phase starts by stopping the sources and letting the model run for as long
as the bench used to drain at the end of the case, so every expected packet of the earlier
phases is kept word for word. The last twelve of them were not required before, because
the run could end while they were on their way, and now they are.

Delay-phase row steps
---------------------

Every dish walks from a base row to the row with one bit of the index flipped and back, for
bits 0 to 7, then through three multi-bit steps (0x0F, 0xF0 and 0x3C away from the base),
21 commits per dish. The rows have scrambled taps, so a row register that keeps the old row
or takes a wrong one shows in both beams (Specification, sections FIR and Reads of the
delay-phase table). Each commit changes only the fractional delay and is issued with the
bus idle 40 sample times into a packet, so it lands within a window of seven sample times
(the time loads' window of ``test=seconds``, one wider on each side). Every landing is
modelled, and the packets must agree on one, so every sample around each step is compared.
Four ramps follow, one per dish, at +1/2 and -1/2 sample per sample time, which flip bit 7
of the row index in every sample time.

Mutant 30 (dish 1, bit 4 of ``row_index_held`` inverted) leaves the row register on the
base row after the step of 16, until the step back::

  ERROR: 477821.3 ns: output packet of stream 0x00b0b000 at sample time 202532736 differs from the model

Mutant 102 (dish 2, the load condition of ``row_index_held`` inverted) lets the held index
trail the reads by one, so in a ramp the row that comes back after one sample time is not
read again::

  ERROR: 673157.3 ns: output packet of stream 0x00b0b000 at sample time 202545920 differs from the model

Table reads at a constant delay
-------------------------------

Each dish gets two rows whose taps differ from its row in use. With the beams compared
every sample at a constant delay, those rows and the row in use are read back over AHB-Lite
by turns, then come a write to the row in use (timed as above, every landing modelled) with
reads around it, and a write to another row between reads (Design review, T2 and T3), 88
reads in all. Every read checks its data. The bench counts the parity of the core cycle in which each of these
reads reaches ``clk_dsp`` and fails unless both parities have eight or more. In the run
they were 63 even and 25 odd. This catches mutant 106 (dish 3, ``row_fetch`` stuck at 1 in
the row register's load condition), whose row register takes the row that was read back::

  ERROR: 279837.3 ns: output packet of stream 0x00b0b000 at sample time 202519296 differs from the model

T3's failing case needs a table write taken in the odd cycle right after a datapath read.
At a constant delay such a read follows only another table write two cycles earlier, which
AHB-Lite cannot deliver, so the run checks the written row's next read but cannot put a
write in that cycle. The table port's equivalence run, with that priority swapped as its
planted fault, covers it. A planted fault that never marks the row stale fails the run at
the older write of a row in use in the same case, and a scratch case of this phase alone
fails at its first write of a row in use. One that swaps the two words of a read fails 90
reads.

Counters after the last beat
----------------------------

The interface specification gave no time after which a packet's count can be read, so a
read that missed it was legal (release 1.2's survivor 107). Its section Dish registers now
states one: a read whose address phase begins 100 ns or more after a packet's last beat
includes the packet in ``COUNT_GOOD``, ``COUNT_BAD``, ``COUNT_ORDER`` and
``COUNT_DISCARD``, and 400 ns or more after it in ``COUNT_RESYNC``, for a packet behind an
idle bus or a whole packet of the other polarization. The bounds come from the RTL.

=============================================  ======================================
step                                           time
=============================================  ======================================
last beat to its count, seven beats ahead       at most 15 ``clk_pkt`` cycles, 120 ns
last beat to a cut packet's last descriptor    at most 41 cycles, 328 ns
address phase to the request toggle            2 ``hclk`` cycles, 20 ns
toggle to the first snapshot counted           at least 4 ``clk_dsp`` cycles, 29.6 ns
first copy to the last count the answer holds  at least 2 ``clk_pkt`` cycles, 16 ns
=============================================  ======================================

A read therefore includes every count made up to 65.6 ns after its address phase, at any
phase of the clocks. The packet counters need 54.4 ns after the last beat, which leaves
45.6 ns to the bound, and ``COUNT_RESYNC`` needs 262.4 ns, which leaves 137.6 ns. A scratch
bench that watched the counters inside dish 3 saw 96 to 120 ns from the last beat to the
count of a good or cut packet, and up to 320 ns to a cut packet's last descriptor. Behind
a whole packet of its own polarization a packet cut at beat 20 was counted after 208 ns and
its last descriptor after 408 ns, one descriptor handshake later, which the specification
states as the exception.

The bench gets a command that times the next AHB request from the last beat of a given
packet, and the AHB master fails a timed request whose address phase does not fall within
one ``hclk`` cycle after its time. After each packet, sent alone to one dish, the counter
of its kind is read at its bound and must show exactly one more than a read made before
the packet (two more descriptors for a packet cut at beat 40). Every dish gets four good
packets, two of its polarization twice in a row, two cut packets read in ``COUNT_BAD`` and
two in ``COUNT_RESYNC``, and one packet while absent. The reads' address phases fell 100.1
to 108.1 ns and 400.1 to 408.1 ns after the last beats. The same reads at 20 ns failed four
``COUNT_BAD`` reads on the RTL, and at 40 ns passed.

Mutant 110 (dish 3, ``ack`` stuck at 0 in ``snapshot_taken``) answers a counter read from
the copy it already holds. The copy is stale after a cut packet's descriptors and while the
dish is absent, since its gate then stops the copies, and it missed one packet read at the
bound::

  ERROR: 328547.1 ns: AHB command 1174,  read 0x00004824: read 36, 3 above the stored 33, expected 2 to 2 more
  ERROR: 337357.1 ns: AHB command 1223,  read 0x00004818: read 4, 0 above the stored 4, expected 1 to 1 more
  ERROR: 339227.1 ns: AHB command 1233,  read 0x0000481c: read 0, 0 above the stored 0, expected 1 to 1 more

A planted fault that answers from the first copy after the request instead of the second
fails six of these reads.

Bench changes
-------------

* ``tb/difi_checker.sv`` takes 256 choice sets (16 before) and 4,096 expected packets
  (2,048), since the row steps open 88 effect times in one case and expect 2,788 packets.
* ``tb/ahb_master.sv`` times a request from a given moment and counts the core-cycle parity
  at which marked requests reach ``clk_dsp``. ``tb/axis_source.sv`` records the time of each
  packet's last beat. ``tb/lychee_dbf_tb.sv`` has two new commands for them.
* ``tests/cases/generate.py`` writes the three phases, and the case files of the three
  runs are generated again. The other nine are unchanged.

Figures
-------

=============================  ===================  ===================  ==========
figure                         W5                   this bench           bar
=============================  ===================  ===================  ==========
mutants caught, all modules    25 of 30             26 of 30             26
mutants caught, control logic  15 of 20             18 of 20             14
lines covered                  97.44%               97.44%               90%
branches covered               96.58%               96.58%               90%
``beam_cycles_per_sample``     2.000                2.000                2.0
``dish_cycles_per_sample``     0.935                0.935                1.0
``lms_loop_cycles``            36                   36                   38
RTL simulation, twelve runs    9.9 s                8.9 s and 10.4 s     40 s
=============================  ===================  ===================  ==========

``make bench`` takes 9.4 s for the twelve runs (7.6 s before), ``test=read_window`` 1.6 s,
``test=packets`` 0.9 s and ``test=writes`` 0.8 s. The two runs of design, bench, coverage
and mutants, before and after the last regeneration of ``test=read_window``'s files, gave
the same figures and the same failing lines, which are quoted above from the second. At
gate level every run passed on the synthesized and the final netlist, from three random
starts and from all ones (24 of 24, 113 s). The folders are ``build/signoff/topbench3-1``
and ``build/signoff/topbench3-2``, and ``build/signoff/topbench3-gs-1`` for gate level.

Survivors
---------

No new phase catches 4, 9, 11, 23 or 99. Each of them, and 94, has a cause or a proof
(Runs, Release 1.4, which lists the proofs that ``make mutant-proof`` runs).

===  ===========================================  ==================================================
#    mutant                                       cause, and what was tried
===  ===========================================  ==================================================
94   dish 2's table port, ``row_stale`` set in    The port then reads in every even cycle, as
     every cycle after reset (control)            release 1.2's did, and the row register takes
                                                  the row it already holds. Only the macro's
                                                  enable differs. Tried: the row steps, ramps, 88
                                                  read-backs and the writes above, which all pass
                                                  with it. Proved equivalent at the port by
                                                  ``tests/proofs/table_row_stale.py``.
99   dish 1's table port, ``access_taken`` stuck  A table read is taken a second time in the odd
     at 0 (control)                               cycle of its acknowledge, and its second
                                                  acknowledge comes two cycles after the first,
                                                  while the bridge still holds the access in its
                                                  tail of three cycles and ignores it. A write is
                                                  taken once, because its request falls before
                                                  the next odd cycle. Tried: the 88 read-backs in
                                                  both cycle parities and the timed writes, which
                                                  pass with it. Not proved. The partition's bench
                                                  catches the same fault at the partition's ports.
===  ===========================================  ==================================================

Not run
-------

No ``--release`` run and no run of the whole sign-off with this bench alone. The run table
in ``runs/README.rst`` names the release run that carries it.
