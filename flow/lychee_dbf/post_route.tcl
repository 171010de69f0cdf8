# After detailed routing: the clock branches trimmed on extracted wires, then setup and
# hold on extracted wires, with the changed nets routed again
source [file join [file dirname [info script]] clock_routed_trim.tcl]

# The port budgets follow the tree as routed and trimmed, as sign-off reads them. The
# stage's written constraints keep the reference register chosen on the placed tree, and
# against that one a scan chain's end met hold in repair and missed it by 0.05 ns once
# the constraints were read again on the final layout.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_STEPS_TCL)
extract_for_timer $::env(TOP_EXTRACTION_RULES)
source [file join [file dirname [info script]] config_bounds.tcl]
::config_bound $::env(CONFIG_BOUND_MARGIN)
repair_on_extracted_wires $::env(TOP_ROUTED_SETUP_MARGIN) $::env(TOP_ROUTED_HOLD_MARGIN) $::env(TOP_EXTRACTION_RULES)

# Edges within 95% of the slew limit on sign-off's slow wires, and drivers of paths under
# the routed setup margin there with edges of at most 0.75 ns
source [file join [file dirname [info script]] slow_edges.tcl]
set slow_rules $::env(OBJECTS_DIR)/slow_rcx_patterns.rules
set slow_driver_slew 0.75
::scaled_extraction_rules $::env(TOP_EXTRACTION_RULES) 1.12 $slow_rules
utl::info FLW 986 "[::set_cut_resistances $::env(TECH_LEF)] cut layers take the technology LEF's resistance"
extract_for_timer $slow_rules
set slow_edges [::strengthen_slow_edges $::env(TOP_SLOW_EDGE_BOUND)]
set slow_drivers [::strengthen_slow_drivers $::env(TOP_ROUTED_SETUP_MARGIN) $slow_driver_slew]
if {$slow_edges + $slow_drivers > 0} {
  detailed_placement
  detailed_route -droute_end_iter 64
}
extract_for_timer $::env(TOP_EXTRACTION_RULES)

# Diodes for nets that repairs have cut in front of a partition pin, then sign-off's
# antenna check until it passes
source [file join [file dirname [info script]] antenna_signoff.tcl]
