# After the tree: the clk_dsp root delayed into its window, the constraints read again
# so that the port budgets follow the tree, then setup and hold repair
set_propagated_clock [all_clocks]
source $::env(DISH_FLOW_DIR)/clock_root.tcl
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(DISH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -scenes slow
report_worst_slack -max
report_worst_slack -min
