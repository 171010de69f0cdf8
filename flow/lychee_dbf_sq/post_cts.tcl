# After the tree: the clk_pkt branches balanced, then the clk_dsp branches as released with
# the LMS branch aimed lower, the constraints read again with the configuration bounds, and
# the released repair
source [file join $::env(RELEASED_TOP_DIR) clock_arrivals.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_pkt_branch.tcl]
source [file join $::env(RELEASED_TOP_DIR) clock_branches.tcl]
source [file join [file dirname [info script]] lms_branch.tcl]
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] test_pin_bounds.tcl]
source [file join $::env(RELEASED_TOP_DIR) config_bounds.tcl]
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
