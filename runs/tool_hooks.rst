Router's own steps moved into the tools' hooks
==============================================

Run R1 of the run table: both levels rebuilt from RTL to GDS and views (``make layouts``)
in a fresh clone of commit afb2bd9 with an empty build folder, after the router's own
steps moved from the layout scripts into ``tools/hooks/layout_steps.tcl``. The layout
scripts, the constraints and the own checks were compared command by command, and option
by option, with OpenROAD's ``help``; four steps had only the router's own command or
option and now sit in the hook:

==================================== =============================================
step                                 used in
==================================== =============================================
wire estimates from extraction rules top trunk, global route, stage reports
extraction handed to the timer       stage reports, partition timing views, the
                                     top's routed clock trim
repair on extracted wires            after detailed routing, both levels
layer range of single nets           the top's clk_dsp trunk nets
==================================== =============================================

The rebuild took 6 min 53 s (wall clock) for both levels, partition first. Its results
were compared with the layouts of commit 348dbd1 (runs P6 and T5):

================================================ ==========================================
result                                           compared with P6 and T5
================================================ ==========================================
final DEF and netlist, both levels               byte for byte identical
merged GDS, both levels                          identical geometry (KLayout's layout
                                                 comparison); the files differ only in
                                                 their time stamps
partition abstract and the three timing views    byte for byte identical
final stage report, both levels (slack per       identical
clock and corner, gate enables, gate arrivals)
================================================ ==========================================

Nothing moved. Sign-off was not run on R1; the layouts are the ones that runs S1 and S2
judged.
