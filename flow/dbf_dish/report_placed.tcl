# Placed timing at the slow corner, in the functional mode's constraints
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Test pins held as in functional sign-off
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set out $::env(PLACED_DIR)

# An unconstrained endpoint, an unclocked register or a loop stops the flow
check_setup -verbose > $out/check_setup.rpt
if {[file size $out/check_setup.rpt] > 0} {
  utl::error FLW 401 "check_setup found problems, see $out/check_setup.rpt"
}

# Every placed cell's supply pins on the rails, and every rail and macro pin on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/grid_$net.rpt
}

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/timing.paths.rpt
report_checks -path_delay max -group_path_count 1 -digits 3 -format end > $out/timing.ends.rpt

set summary [open $out/timing.rpt w]
foreach clock {clk_dsp clk_pkt} {
  set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack] 0]
  puts $summary "$clock setup WNS [format %.3f [get_property $path slack]] ns, from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}
puts $summary "setup WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"
puts $summary "hold WNS [format %.3f [sta::worst_slack -min]] ns (placement, before the tree)"

# Utilization as standard-cell area over the core less the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set macro_area 0.0
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cells $cell_area $macro_area $core_area]
puts $summary [format "utilization %.1f%%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $summary

write_def $out/dbf_dish.def
write_verilog $out/dbf_dish.v
