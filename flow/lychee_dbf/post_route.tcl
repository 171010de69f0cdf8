# After detailed routing: the clock branches trimmed on extracted wires, then setup and
# hold on extracted wires, with the changed nets routed again
source [file join [file dirname [info script]] clock_routed_trim.tcl]
repair_routed_timing -setup_margin $::env(TOP_ROUTED_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(TOP_EXTRACTION_RULES)]

# Repair buffers cut in front of partition pins leave nets without their diode: these get
# one, and are routed again
global_route -start_incremental
source [file join [file dirname [info script]] partition_antennas.tcl]
foreach net $::antenna_touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
if {[llength $::antenna_touched]} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_antenna_drc.rpt -verbose 0
}
