name,figure,value
dbf_dish,bench_dish_cycles_per_sample,0.935
dbf_dish,cell_area_um2,738655
dbf_dish,core_area_um2,1.68567e+06
dbf_dish,die_area_um2,1.70878e+06
dbf_dish,excepted_endpoints,1872
dbf_dish,exceptions,24
dbf_dish,hold_slack_ns,0.12276
dbf_dish,max_delays_ns,47.407
dbf_dish,period_ns,7.407
dbf_dish,power_mw,56.4728
dbf_dish,setup_slack_ns,0.302772
dbf_dish,synth_cells,39194
dbf_dish,timed_endpoints,68664
dbf_dish,wire_length_um,2.22315e+06
dbf_dish_sq,bench_dish_cycles_per_sample,0.935
dbf_dish_sq,cell_area_um2,732457
dbf_dish_sq,core_area_um2,1.68606e+06
dbf_dish_sq,die_area_um2,1.70844e+06
dbf_dish_sq,excepted_endpoints,1872
dbf_dish_sq,exceptions,24
dbf_dish_sq,hold_slack_ns,0.108715
dbf_dish_sq,max_delays_ns,47.407
dbf_dish_sq,period_ns,7.407
dbf_dish_sq,power_mw,55.9013
dbf_dish_sq,setup_slack_ns,0.098768
dbf_dish_sq,synth_cells,39138
dbf_dish_sq,timed_endpoints,68700
dbf_dish_sq,wire_length_um,2.21279e+06
eco-lychee_dbf,bench_beam_cycles_per_sample,2
eco-lychee_dbf,bench_dish_cycles_per_sample,0.935
eco-lychee_dbf,bench_lms_loop_cycles,36
eco-lychee_dbf,cell_area_um2,810097
eco-lychee_dbf,core_area_um2,9.34372e+06
eco-lychee_dbf,die_area_um2,9.39749e+06
eco-lychee_dbf,excepted_endpoints,43745
eco-lychee_dbf,exceptions,52
eco-lychee_dbf,hold_slack_ns,0.091452
eco-lychee_dbf,max_delays_ns,89.407
eco-lychee_dbf,period_ns,7.407
eco-lychee_dbf,power_mw,268.801
eco-lychee_dbf,setup_slack_ns,0.178248
eco-lychee_dbf,synth_cells,35829
eco-lychee_dbf,timed_endpoints,82317
eco-lychee_dbf,wire_length_um,5.44721e+06
lychee_dbf,bench_beam_cycles_per_sample,2
lychee_dbf,bench_dish_cycles_per_sample,0.935
lychee_dbf,bench_lms_loop_cycles,36
lychee_dbf,cell_area_um2,803678
lychee_dbf,core_area_um2,9.34372e+06
lychee_dbf,die_area_um2,9.39749e+06
lychee_dbf,excepted_endpoints,42958
lychee_dbf,exceptions,59
lychee_dbf,hold_slack_ns,0.080422
lychee_dbf,max_delays_ns,89.407
lychee_dbf,period_ns,7.407
lychee_dbf,power_mw,274.1
lychee_dbf,setup_slack_ns,0.150463
lychee_dbf,synth_cells,36827
lychee_dbf,timed_endpoints,83030
lychee_dbf,wire_length_um,5.64653e+06
lychee_dbf_sq,bench_beam_cycles_per_sample,2
lychee_dbf_sq,bench_dish_cycles_per_sample,0.935
lychee_dbf_sq,bench_lms_loop_cycles,36
lychee_dbf_sq,cell_area_um2,825884
lychee_dbf_sq,core_area_um2,9.55515e+06
lychee_dbf_sq,die_area_um2,9.60826e+06
lychee_dbf_sq,excepted_endpoints,42952
lychee_dbf_sq,exceptions,59
lychee_dbf_sq,hold_slack_ns,0.0669
lychee_dbf_sq,max_delays_ns,89.407
lychee_dbf_sq,period_ns,7.407
lychee_dbf_sq,power_mw,271.535
lychee_dbf_sq,setup_slack_ns,0.17983
lychee_dbf_sq,synth_cells,36710
lychee_dbf_sq,timed_endpoints,83091
lychee_dbf_sq,wire_length_um,5.49023e+06
