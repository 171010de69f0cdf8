name,figure,value
dbf_dish,bench_beam_cycles_per_sample,2
dbf_dish,bench_dish_cycles_per_sample,0.935
dbf_dish,bench_lms_loop_cycles,36
dbf_dish,cell_area_um2,714496
dbf_dish,core_area_um2,1.68567e+06
dbf_dish,die_area_um2,1.70878e+06
dbf_dish,excepted_endpoints,936
dbf_dish,exceptions,12
dbf_dish,hold_slack_ns,0.061968
dbf_dish,max_delays_ns,47.407
dbf_dish,period_ns,7.407
dbf_dish,power_mw,42.6063
dbf_dish,setup_slack_ns,0.223094
dbf_dish,synth_cells,38090
dbf_dish,timed_endpoints,34042
dbf_dish,wire_length_um,2.13126e+06
