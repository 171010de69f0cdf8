name,figure,value
dbf_dish,bench_dish_cycles_per_sample,0.934
dbf_dish,cell_area_um2,716802
dbf_dish,core_area_um2,1.68567e+06
dbf_dish,die_area_um2,1.70878e+06
dbf_dish,excepted_endpoints,936
dbf_dish,exceptions,12
dbf_dish,hold_slack_ns,0.118118
dbf_dish,max_delays_ns,47.407
dbf_dish,period_ns,7.407
dbf_dish,power_mw,54.9855
dbf_dish,setup_slack_ns,0.173631
dbf_dish,synth_cells,38219
dbf_dish,timed_endpoints,34154
dbf_dish,wire_length_um,2.19887e+06
lychee_dbf,bench_beam_cycles_per_sample,2
lychee_dbf,bench_dish_cycles_per_sample,0.935
lychee_dbf,bench_lms_loop_cycles,36
lychee_dbf,cell_area_um2,770461
lychee_dbf,core_area_um2,9.34372e+06
lychee_dbf,die_area_um2,9.39749e+06
lychee_dbf,excepted_endpoints,15493
lychee_dbf,exceptions,28
lychee_dbf,hold_slack_ns,0.090555
lychee_dbf,max_delays_ns,65.407
lychee_dbf,period_ns,7.407
lychee_dbf,power_mw,265.911
lychee_dbf,setup_slack_ns,0.049485
lychee_dbf,synth_cells,35786
lychee_dbf,timed_endpoints,41036
lychee_dbf,wire_length_um,5.31172e+06
