# Timing, clock arrivals and utilization of one stage's database, at both corners
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

# Test pins held as in functional sign-off, port budgets from the built tree
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(DISH_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as far as the stage has wires
source $::env(LAYOUT_STEPS_TCL)
if {[string match 4_* $stage]} {
  estimate_parasitics -placement
} elseif {[string match 5_1_* $stage]} {
  estimate_parasitics -global_routing
} else {
  extract_for_timer $::env(RCX_RULES)
}

source $::env(DISH_FLOW_DIR)/clock_sinks.tcl
set out [open $::env(STAGE_DIR)/$stage.rpt w]
puts $out "$stage"

# Slack by clock and corner
foreach corner {slow fast} {
  foreach clock {clk_dsp clk_pkt} {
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

# Clock arrival at every register and macro clock pin
foreach corner {slow fast} {
  foreach clock {clk_dsp clk_pkt} {
    set arrivals [::dish_clock_arrivals $clock $corner]
    lassign [::dish_clock_spread $arrivals] low high mean
    set macros [lmap {pin time} $arrivals {expr {[string match *u_macro/* $pin] ? "$pin [format %.3f $time]" : [continue]}}]
    puts $out [format "%-5s %-8s insertion %.3f to %.3f ns, mean %.3f, spread %.3f, %d pins; macros: %s" \
      $corner $clock $low $high $mean [expr {$high - $low}] [dict size $arrivals] [join $macros ", "]]
    if {$corner eq "slow" && $clock eq "clk_dsp"} {
      lassign $::env(DISH_DSP_TREE_WINDOW) window_low window_high
      set verdict [expr {$low >= $window_low && $high <= $window_high ? "inside" : "OUTSIDE"}]
      puts $out [format "slow  clk_dsp  tree %s the window %.2f to %.2f ns (nominal RC)" $verdict $window_low $window_high]
    }
  }
}
# Leaves behind the bank gates against the free leaves of their clock
set gated [dict create]
foreach pin [::dish_gated_sinks] {
  dict set gated $pin 1
}
foreach corner {slow fast} {
  set arrivals [::dish_clock_arrivals clk_pkt $corner]
  set behind [dict create]
  set free [dict create]
  dict for {pin time} $arrivals {
    if {[dict exists $gated $pin]} {
      dict set behind $pin $time
    } else {
      dict set free $pin $time
    }
  }
  foreach {name set} [list "behind the bank gates" $behind "free" $free] {
    if {[dict size $set] == 0} {
      puts $out [format "%-5s clk_pkt  %s: no leaves" $corner $name]
      continue
    }
    lassign [::dish_clock_spread $set] low high mean
    puts $out [format "%-5s clk_pkt  %s: %.3f to %.3f ns, mean %.3f, %d pins" $corner $name $low $high $mean [dict size $set]]
  }
}

with_output_to_variable skew {report_clock_skew -scenes slow}
puts $out $skew

# Utilization as standard-cell area over the core less the macros, fill excluded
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
puts $out [format "cells %d, cell area %.0f um2, utilization %.1f%%" $cells $cell_area \
  [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
close $out
