# After the tree: the branches delayed into the leaf window, the constraints read again so
# that the port budgets follow the tree, with the configuration bounds, then setup and hold
# repair
source [file join [file dirname [info script]] clock_arrivals.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_branches.tcl]
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] config_bounds.tcl]
::config_bound $::env(CONFIG_BOUND_MARGIN)

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
foreach line [::top_trunk_report slow $::env(PARTITION_SLOW_LIB)] {
  puts $line
}
report_worst_slack -max
report_worst_slack -min
