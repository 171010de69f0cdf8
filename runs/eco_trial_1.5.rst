Trial metal-only change
=======================

Before release 1.5's base layers were released, a metal-only change was made on each
level's routed database and signed off in a scratch configuration, to show that the spare
cells and the revision ties serve as planned (design review, findings M1 and M4). The
change is not released. Its scripts are the stage that a later metal-only ECO will use:
the frozen design's RTL and scripts stay as they are, the function change is a patch in
``eco/trial/`` applied to a copy of the sources and synthesized there for the equivalence
check, the ECO is a script on a copy of the routed database, and each level has its own
sign-off configuration that includes the level's limits and keeps ``base_layers``, ports,
pins and outline in its ``[frozen]`` table. ``make eco-trial-dish`` and ``make
eco-trial-top`` run it, from the level's routed database to sign-off.

The runs X2 (partition) and X3 (top) ran on release 1.5's own routed databases, in the build
folder of run W7, after W7 had signed them off.

The changes
-----------

Partition (``eco/trial/dbf_dish.patch``): ``in_tready`` rises one ``clk_pkt`` cycle after the
receive FIFO has room again and falls at once, so the beats in flight behind it are as
before. A new register ``fifo_ready_previous`` and an AND gate give it. In the layout the
ECO takes cluster 21, 124 um from the register that drove the port: the spare flop's D goes
to the FIFO's ready net and its reset to the receive FIFO's reset, its Q stays on its scan
chain and also feeds the cluster's ``and2``, and the cluster's ``buf_4`` drives the port
buffer.

Top (``eco/trial/lychee_dbf.patch``): the metal revision becomes 1, so ``REVISION`` reads
0x00000101. The only load of bit 0 moves from the tie-low cell in ``u_metal_revision0`` to
``spare_revision_0``. And the packer takes its output enable a cycle after it rises and at
once when it falls: a register ``enable_previous`` on the packer's gated clock and an AND
gate at the enable's three uses. The ECO takes cluster 31 on ``clk_dsp`` behind the packer's
gate, 110 um from the packer's load; the spare flop, ``and2`` and ``buf_4`` drive that
load. The enable net from the control block at the west end of the strip, 2,260 um long
(2,083 um of it on Metal5), is the long net of finding M4, and the cluster's ``diode_0``
stands on it beside the new gate inputs.

In both levels the script finds the spares by query: the nearest cluster whose flop has the
same clock port and clock gates. It reconnects pins, destroys the wires of every touched
net, routes those nets incrementally with antenna bridging, and stops on any router or
antenna violation, on a net over a fanout of 8, and on any cell added, removed, resized or
moved.

Sign-off lines
--------------

Both runs: ``signoff run eco/trial/LEVEL.toml --only
frozen,equiv,slack,clocks,electrical,parasitics,corners,routing,antenna,drc,lvs -j 4``, at
15:00 to 15:13 UTC. The scratch configurations leave out the kit's extra DRC rules, as a
release of over 10,000 cells does (``[decks] extra_rules = false``)::

    SIGNOFF PARTIAL eco-trial-dbf_dish (not signed off): 11 passed; not run: lock, design, ...
    SIGNOFF PARTIAL eco-trial-lychee_dbf (not signed off): 11 passed; not run: lock, design, ...

Each of the eleven checks passed at both levels, with these lines and figures:

==========================  ==================================  ==================================
item                        partition (X2)                      top (X3)
==========================  ==================================  ==================================
``frozen``                  base_layers, ports, pins, outline:  base_layers, ports, pins, outline:
                            0 changes each                      0 changes each
frozen figures              cells added 0, removed 0, resized   cells added 1, removed 0, resized
                            0, moved 0; 7 nets rerouted         0, moved 0; 9 nets rerouted
``equiv``                   166 of 166 outputs, 5,579 of 5,579  112 of 112 outputs, 6,481 of 6,481
                            registers proved equal              registers proved equal
setup, slow / hold, fast    +0.088 / +0.126 ns (the base's)     +0.178 / +0.091 ns (the base's)
``antenna``                 0 nets break a rule                 0 nets break a rule
``drc``, ``lvs``            pass                                pass, the partition inside as
                                                                signed off in run W7
longest touched net         138.7 um (the FIFO's ready net)     2,259.7 um (the packer's enable)
==========================  ==================================  ==================================

At the top, sign-off counts one cell added although its ``base_layers`` item finds the same
cells in the same places, and the instance lists of the two DEFs and of the two netlists are
equal; what that one count stands for was not found here. Release 1.6 found it: the figure
counts cells of the netlist, in which ``spare_revision_0`` had no connection before the
change (Runs, Metal-only change of the timebase, section Frozen). The ECO script's own count at the top is
0 added, removed, resized and moved. Slack through the touched nets at the top, on the
router's nominal extraction: +1.439 ns setup at slow through the enable net, +0.113 ns hold
at fast in the worst case.

What this shows and what it does not
------------------------------------

* A spare flop is used without touching the clock tree: it is already a sink of the right
  leaf, and the ECO changes only its D, its reset and its Q (M1).
* A net of 2.26 mm passes the antenna check with the cluster's diode (M4).
* The router's layers are Metal2 to Metal5, so even the revision bit's change uses Metal2 and
  Metal3, not Metal1 alone, and the long enable net is ripped up and routed again whole.
  Holding untouched wires to their masks needs the special-net method of the router, which
  was not tried.
* The spare flop's reset needs a reset net with room under the fanout of 8 near the
  cluster. The script picks one and checks every touched net, but the base layers do not
  guarantee that such a net exists beside every cluster.
* The patched RTL was not simulated: neither bench ran on it. Verilator's lint is clean on
  the changed modules.
