Partition timing views per corner
=================================

Run V1 of the run table: the partition's three Liberty views written again from the routed
partition of release 1.0 (``make views-dish`` after commit bd6dd05), then
``signoff run signoff/lychee_dbf.toml --only timing -j 4`` on the unchanged top.

Until release 1.0, ``flow/dbf_dish/timing_view.tcl`` loaded one corner in each session, as
it should, but read the wires of one nominal extraction at every corner. Sign-off extracts
the same rules and takes the wire capacitance 12% up at the slow corner and 12% down at
the fast one, resistance unchanged. The script now does the same in each corner's session:
it extracts, writes the SPEF, scales its capacitance unit (1.12, 1, 0.88), reads it back
and writes the view. The typical view is unchanged; over all table values of the views the
mean rose 3.0% at slow (1.267 to 1.305 ns) and fell 2.9% at fast (0.540 to 0.524 ns).

The top's sign-off timing through the views, before (run W1) and after:

==============================  ==================================  ==================================
item                            nominal views (W1)                  per-corner views (V1)
==============================  ==================================  ==================================
setup, slow, func               +0.162 ns, u_hub.error_map to       +0.053 ns, u_control.time_sample[8]
                                u_lms.part_i_low[23]                to u_dish3/time_sample[8]
hold, fast, func                +0.080 ns, u_packer.write_data[19]  +0.080 ns, the same path
                                to u_beam0 A_DIN[19]
hold, slow, func                +0.338 ns                           +0.338 ns
setup, slow, shift              +19.06 ns                           +19.14 ns
==============================  ==================================  ==================================

The worst setup path now ends inside a partition, at the time bus: the slow view's setup
arc of ``time_sample[8]`` is 1.29 ns. It still passes. Flat timing, which reads both
levels' netlists and SPEF files and not the views, does not change with the views on the
same layouts (clk_dsp setup +0.116 ns at slow, hold +0.080 ns at fast, run W1). The
view's figure is the more pessimistic of the two, as a view fixes each arc at its worst
slew.

The top's layout does change in a clean build, because the top's synthesis times the
partition by its slow view and the top's repair steps read the views of both corners. The
partition's layout is byte for byte that of release 1.0; the top, rebuilt from the new
views in the clean runs W2 and W3, has 35,786 synthesized cells (35,932 before) and a new
placement and routing. Its figures, from run W2:

==============================  ==============================  ==============================
item                            release 1.0 (W1)                rebuilt (W2)
==============================  ==============================  ==============================
sign-off setup, slow, func      +0.162 ns                       +0.093 ns, pilot store 0 read
                                                                data
sign-off hold, fast, func       +0.080 ns                       +0.091 ns
flat clk_dsp setup, slow        +0.116 ns                       +0.093 ns
flat clk_dsp hold, fast         +0.080 ns                       +0.085 ns
gate arrivals, fast (E1)        0.804 to 0.872 ns               0.819 to 0.869 ns
==============================  ==============================  ==============================
