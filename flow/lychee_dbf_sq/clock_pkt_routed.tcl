# After detailed routing: the clk_pkt branches balanced again on extracted wires, which load
# the spine branch's long wires more than the placement estimates did. Each pad cell is
# legalized beside the branch's root and its nets are routed again before the next is timed.
source [file join $::env(RELEASED_TOP_DIR) clock_arrivals.tcl]
source [file join $::env(RELEASED_TOP_DIR) clock_pads.tcl]
source [file join [file dirname [info script]] clock_pkt_arrivals.tcl]
source $::env(LAYOUT_STEPS_TCL)
set_propagated_clock [all_clocks]
extract_for_timer $::env(TOP_EXTRACTION_RULES)

# Nets whose pins change within an incremental session lose their wires and are routed anew
proc ::pkt_reroute {} {
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_pkt_drc.rpt -verbose 0
  extract_for_timer $::env(TOP_EXTRACTION_RULES)
  global_route -start_incremental
}
set ::top_estimate ::pkt_reroute
global_route -start_incremental
::pkt_balance routed
global_route -end_incremental
