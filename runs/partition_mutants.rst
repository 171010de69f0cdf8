Partition mutants
=================

Run M1 of the run table: ``signoff run --only design,bench,coverage,mutants`` at both
levels on commit bab29f6, after the bench gained random-start reset runs, a cut-packet
case and a bring-up sweep. The partition's sign-off runs the top-level bench with the
partition as ``dut.u_dish0``, so every copy of ``dbf_dish`` carries each mutant and its
ports are seen only through the top.

=============================  ===============  ===============
figure                         dbf_dish         lychee_dbf
=============================  ===============  ===============
mutants caught, all modules    25 of 30 (26)    26 of 30 (26)
mutants caught, control logic  18 of 20 (14)    17 of 20 (14)
lines, branches covered        99.1%, 97.3%     97.2%, 96.0%
bench runs                     12 + 4 extra     12 + 4 extra
=============================  ===============  ===============

Tests added
-----------

* ``resets_all``: all three resets asserted from a random start state and released in
  turn, then six cases in traffic at the minimum length (all released together, each
  release order, and the pairs), each followed by a transfer in the first cycle after
  release, exact reads of ID, CTRL and STATUS, a new configuration and outputs compared
  with the model.
* ``resets_dsp``, ``resets_pkt``, ``resets_bus`` and ``resets_all`` run from random
  starts (``+verilator+rand+reset+2``), one seed each among the twelve runs and a second
  seed each as an extra bench of both levels. 160 further random starts of the four
  cases and a start from all ones passed while the tests were written; no design fault
  was found.
* ``packets``: four packets cut short by an early ``tlast`` (beats 60 to 66), each
  followed at once by the next packet of the same polarization; every output after the
  ones that read the cut packet must match the model. This catches the top's mutant in
  the staging FIFO's room check.
* ``bringup``: one well-formed packet at 24 offsets against a dish's bring-up; at each
  offset ``COUNT_BAD`` must stay unchanged and ``COUNT_GOOD + COUNT_DISCARD`` must grow by
  one (13 good and 11 discarded on the design).
* An exact read-back of ``COUNT_DISCARD``, 8 times at different spacings after 5 known
  discards, was tried against mutant 23 and did not catch it; it is not in the bench.

Survivors of the partition's draw over all modules
--------------------------------------------------

==  =====================================================  ===============================================
#   mutant                                                  cause, and what was tried
==  =====================================================  ===============================================
11  count synchronizer stage 1 of write count bit 5,       The difference lasts a few cycles after a core
    polarization 1, never reset                            reset, while the dish is absent and its W view
                                                           is invalid; the next descriptor clears it.
                                                           Tried: ``rst_dsp_n`` alone at 18 points inside
                                                           a polarization-1 packet, and the random starts.
18  held first-word check of the parser stuck at 0         Reached only when the dish comes up while the
                                                           parser waits for the rest of a packet that lost
                                                           presence; it moves the offset at which a new
                                                           packet counts good instead of bad by one
                                                           ``clk_pkt`` cycle, as a presence synchronizer one
                                                           stage longer would, and the specification allows
                                                           a few cycles. Tried: the bring-up sweep, with and
                                                           without a cut packet before it.
21  descriptor request of polarization 1 held for one      The request becomes an 8 ns pulse, which a
    cycle only                                             7.407 ns ``clk_dsp`` always samples, so every
                                                           descriptor still arrives. Tried: cut
                                                           polarization-1 packets followed at once by the
                                                           next one (tlast at beats 20 to 66). It shows only
                                                           with ``clk_dsp`` slower than ``clk_pkt``, outside
                                                           the specification, so no such run is kept.
23  discard count bit 10 inverted when the snapshot holds  The partition answers a counter read two edges
                                                           after a snapshot copy, when the bit is right
                                                           again; the one read answered at another time
                                                           comes while the packet side is in reset, and the
                                                           top ends it with ERROR. Tried: the exact
                                                           read-back above.
28  ``enable`` taken as 1 in the condition of              Equivalent: ``begin_descriptor`` is used only
    ``begin_descriptor``, write engine 0                   where ``enable`` is 1. Sign-off's own proof stops
                                                           undecided; ``make mutant-proof``
                                                           (``tests/proofs/begin_descriptor.py``) writes the
                                                           variant and proves it equal to the RTL with every
                                                           input free, and a control variant fails the same
                                                           proof.
==  =====================================================  ===============================================

Only 28 has a finished proof. For 11, 18, 21 and 23 the causes above come from reading
the RTL and from the tests tried, not from a proof, and they stay survivors. The bar of
26 is missed by one; the item stays in the pending list.

The control draw's survivors are 100 (the receiver's ``written`` count bit 8, which
shows only after 2^32 samples without a descriptor) and 109 (the parser's
``beat_valid`` without reset, cleared in the first ``clk_pkt`` cycle of any reset, since
the clock runs during reset); the control bar is met.

In release 1.1 the partition has a testbench of its own, which catches 23, 18 and 21 of
these survivors, and 11 has a finished module-level proof (Runs, Partition testbench).
