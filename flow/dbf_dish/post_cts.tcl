# After the tree: the clk_dsp root delayed into its window, the constraints read again
# so that the port budgets follow the tree, then setup and hold repair
set_propagated_clock [all_clocks]
source $::env(DISH_FLOW_DIR)/clock_root.tcl
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(DISH_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The top's paths into the configuration ports take more than the budget that the
# constraints give them (Specification, section Clock trunk and budgets), since the bus
# runs from the bridge to the far partitions. The layout repairs those ports against a
# tighter budget, which also keeps hold repair from putting a delay on an input's stem
# when only the table's data inputs behind it need one.
lassign $::env(DISH_CFG_INPUT_BUDGET) address_budget data_budget
set_input_delay -max $address_budget {*}[at_mean_arrival clk_dsp] [get_ports {cfg_req cfg_addr*}]
set_input_delay -max $data_budget {*}[at_mean_arrival clk_dsp] [get_ports {cfg_we cfg_wdata*}]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -scenes slow
report_worst_slack -max
report_worst_slack -min
