# Every rail, strap and macro supply pin reaches the TopMetal1 pins
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt} message]} {
    utl::warn FLW 501 "$net: $message"
    incr grid_faults
  }
}
if {$grid_faults > 0} {
  utl::error FLW 502 "the power grid is not connected on $grid_faults supply nets, see $::env(REPORTS_DIR)/grid_*.rpt"
}
