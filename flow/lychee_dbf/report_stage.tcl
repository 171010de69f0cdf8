# Timing, the clk_dsp trunk report, the other clocks' insertion and utilization of one stage, at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Test pins held as in functional sign-off, port budgets from the built tree
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as far as the stage has wires, estimates foretelling extraction
source $::env(LAYOUT_STEPS_TCL)
estimate_from_extraction_rules $::env(TOP_EXTRACTION_RULES)
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  extract_for_timer $::env(RCX_RULES)
}

source [file join [file dirname [info script]] clock_arrivals.tcl]
set out [open $::env(STAGE_DIR)/$stage.rpt w]
puts $out "$stage"

# Slack by clock and corner
foreach corner {slow fast} {
  foreach clock {clk_dsp clk_pkt hclk} {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths -path_delay $side -to [get_clocks $clock] -scenes $corner \
                  -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set worst [find_timing_paths -path_delay $side -to [get_clocks $clock] -scenes $corner -sort_by_slack]
      set wns [get_property [lindex $worst 0] slack]
      set tns 0.0
      foreach end $ends {
        set tns [expr {$tns + [get_property $end slack]}]
      }
      puts $out [format "%-5s %-8s %-6s WNS %7.3f ns  TNS %9.3f ns  failing %d" $corner $clock $check $wns $tns [llength $ends]]
    }
  }
}

# Gate enables, setup and hold at each gate
foreach corner {slow fast} {
  foreach region {dish0 dish1 dish2 dish3 lms pack} {
    set pin [get_pins u_cg_$region.u_cell/GATE]
    set setup [get_property [lindex [find_timing_paths -path_delay max -to $pin -scenes $corner] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -to $pin -scenes $corner] 0] slack]
    puts $out [format "%-5s enable u_cg_%-6s setup slack %.3f ns, hold slack %.3f ns" $corner $region $setup $hold]
  }
}

# clk_dsp trunk, gates and leaf windows
foreach corner {slow fast} lib [list $::env(PARTITION_SLOW_LIB) $::env(PARTITION_FAST_LIB)] {
  foreach line [::top_trunk_report $corner $lib] {
    puts $out $line
  }
}

# clk_pkt and hclk at the top's registers
foreach corner {slow fast} {
  foreach clock {clk_pkt hclk} {
    set times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      if {![string match u_dish*/* [get_full_name $pin]] && ![catch {::top_arrival $pin $corner $clock} at]} {
        lappend times $at
      }
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-5s %-8s insertion %.3f to %.3f ns, mean %.3f, farthest from the mean %.3f, %d pins" $corner $clock \
      $low $high $mean [expr {max($high - $mean, $mean - $low)}] [llength $times]]
  }
}

# Utilization of the free core, fill excluded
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
  } elseif {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts $out [format "top cells %d, cell area %.0f um2, utilization of the free core %.1f%%" $cells $cell_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $out
