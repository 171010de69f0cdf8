Hand-off views
==============

Run H1 of the run table: ``make handoff`` and then ``make handoff-check`` on the build of
run W1 (commit 16624cc, fresh clone, empty build folder), right after its
``make signoff``. ``make handoff`` took 214 s and ``make handoff-check`` 64 s. The views are
made by committed scripts (``handoff.mk``, ``scripts/handoff/``, the partition's
``views-dish`` rule) and are not committed themselves. The folder holds 488 MB.

=============================  ==========  ====================  ==============================================
file                           level       corner or mode        made from
=============================  ==========  ====================  ==============================================
gds/dbf_dish.gds               dbf_dish    -                     the flow's merged GDS of the routed partition
gds/lychee_dbf.gds             lychee_dbf  -                     the flow's merged GDS, four partitions and
                                                                 every SRAM merged
lef/dbf_dish.lef               dbf_dish    -                     ``6_final.odb`` of the partition, the abstract
                                                                 the top was built with
lef/lychee_dbf.lef             lychee_dbf  -                     the routed DEF, every used layer blocked,
                                                                 antenna values on every pin that reaches a cell
lib/dbf_dish_CORNER.lib        dbf_dish    slow, typ, fast       ``6_final.odb`` of the partition, one session a
                                                                 corner, nominal extraction (an estimate)
netlist/dbf_dish.v             dbf_dish    -                     the routed DEF, fill cells left out
netlist/lychee_dbf.v           lychee_dbf  -                     the routed DEF, fill cells left out
spef/dbf_dish_CORNER.spef      dbf_dish    slow, typ, fast       the routed DEF, the kit's rules, capacitance
                                                                 x1.12, x1, x0.88 as in sign-off
spef/lychee_dbf_CORNER.spef    lychee_dbf  slow, typ, fast       the same; the partitions enter as abstracts (an
                                                                 estimate), their own wires are in the
                                                                 partition's SPEF
sdc/LEVEL.MODE.sdc             both        func, shift           ``constraints/``
pin_order.txt                  lychee_dbf  -                     ``flow/lychee_dbf/pin_order.py``
reports/trunk_report.rpt       both        slow, fast            the own check on both routed DEFs: FAIL on the
                                                                 six fast-corner gate arrivals (pending)
reports/enable_report.rpt      lychee_dbf  slow, fast; func,     the own check on both routed DEFs: PASS
                                           shift
manifest.tsv                   both        -                     ``scripts/handoff/collect.py``: each file with
                                                                 its level, view, corner or mode, source, date,
                                                                 checksum and notes
=============================  ==========  ====================  ==============================================

The check ran twelve sessions, each level at each corner in each mode, and passed all 102
of its items, for example::

    ok   dbf_dish fast func: dbf_dish linked with the fast models, 57 cell types, 44798 instances (2 RM_IHPSG13_2P_256x32_c2_bm_bist, 1 RM_IHPSG13_1P_256x64_c2_bm_bist)
    ok   dbf_dish fast func: dbf_dish_fast.spef read, every name found in the netlist
    ok   dbf_dish fast func: dbf_dish.func.sdc read without a missing object, clocks clk_dsp, clk_pkt
    handoff-check: PASS

In each session the block's LEF read with the SRAMs' and the partition's abstracts, the
level's netlist linked with the corner's models (the partition's Liberty among them for
the block), the block's 513 LEF pins matched its ports and the partition's Liberty and
LEF agreed on 368 pins, the corner's SPEF read with every name found, and the mode's SDC
read with no missing object. The check was seen to fail once on a bad input: with
``ahb_hresp`` misspelled in a copy of ``lychee_dbf.func.sdc`` it failed that mode at every
corner and named the port, and a SPEF with one renamed net and a missing Liberty file
failed too.

Every SRAM has slow, typical and fast Liberty in the kit, so no view rests on a
typical-only memory model. The views that are estimates are the partition's Liberty
(nominal extraction at every corner) and the block's SPEF (partitions as abstracts); the
manifest says so for each. The manifest of this run described the trunk and enable
reports as extracted at nominal capacitance; they were extracted in sign-off's RC corners,
and the note in ``scripts/handoff/collect.py`` was corrected after the run.
