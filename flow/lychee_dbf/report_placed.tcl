# Grid checks, the placed DEF, and placed timing at the slow corner in the functional constraints
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan shift off and the reset bypass closed, as in functional sign-off
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Every supply shape joined, the partitions' and SRAMs' pins included
check_power_grid -net VDD
check_power_grid -net VSS

# The kit's rule TM2.bR asks for 5 um of space beside lines wider than 5 um; the grid keeps under that
set widest 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        set widest [expr {max($widest, min([$wire getDX], [$wire getDY]))}]
      }
    }
  }
}
if {$widest > 5 * $dbu} {
  utl::error FLW 501 "a TopMetal2 line is wider than 5 um, so TM2.bR spacing must be measured"
}

set placed $::env(PLACED_DIR)
write_def $placed/lychee_dbf.def
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $placed/worst_paths.rpt
report_checks -path_delay max -group_path_count 1 -digits 3 -format end > $placed/worst_ends.rpt

# Worst setup slack by clock
set summary [open $placed/timing.rpt w]
puts $summary "Placed, slow corner, ideal clocks, wires estimated from placement"
foreach clock {clk_dsp clk_pkt hclk} {
  set path [lindex [find_timing_paths -path_delay max -to [get_clocks $clock] -sort_by_slack] 0]
  if {$path eq ""} {
    puts $summary "$clock setup: no constrained path"
    continue
  }
  puts $summary [format "%s setup WNS %.3f ns, from %s to %s" $clock [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $summary [format "setup WNS %.3f ns, TNS %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold WNS %.3f ns (before the tree)" [sta::worst_slack -min]]

# Cells of the top's own logic, macros and partitions apart
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
puts $summary [format "top cells %d, cell area %.0f um2, macros and partitions %.0f um2, core %.0f um2" \
  $cells $cell_area $macro_area $core_area]
puts $summary [format "utilization of the free core %.1f%%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $summary [format "widest TopMetal2 line %.2f um" [expr {$widest / double($dbu)}]]
close $summary
