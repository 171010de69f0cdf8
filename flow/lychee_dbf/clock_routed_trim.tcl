# After detailed routing: the gates and branches timed on extracted wires, which load the
# trunk's wide wires more than the estimates did, and brought back into their windows by
# taking pad cells out. Each pad's own delay is read before any edit, and the touched nets
# are routed again.
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] clock_pads.tcl]
set block [ord::get_db_block]
lassign $::env(LEAF_WINDOW) window_low window_high
set_propagated_clock [all_clocks]
source $::env(LAYOUT_STEPS_TCL)
extract_for_timer $::env(TOP_EXTRACTION_RULES)

proc ::top_pad_delay {inst} {
  expr {[::top_arrival [get_pins [$inst getName]/X] slow] - [::top_arrival [get_pins [$inst getName]/A] slow]}
}

# Pads out of a chain, one at a time, each the one that leaves the time nearest the aim,
# while that brings it nearer and it is more than 0.06 ns late; returns the time taken out
proc ::top_take_out {pads excess} {
  set taken 0.0
  set delays [dict create]
  foreach inst $pads {
    dict set delays $inst [::top_pad_delay $inst]
  }
  while {$excess - $taken > 0.06} {
    set best ""
    set best_error [expr {abs($excess - $taken)}]
    dict for {inst delay} $delays {
      set error [expr {abs($excess - $taken - $delay)}]
      if {$error < $best_error} {
        set best $inst
        set best_error $error
      }
    }
    if {$best eq ""} {
      break
    }
    set taken [expr {$taken + [dict get $delays $best]}]
    dict unset delays $best
    lappend ::top_touched [::top_unpad $best]
  }
  return $taken
}
set ::top_touched {}

# The touched nets routed again and the wires extracted anew
proc ::top_reroute_touched {} {
  if {![llength $::top_touched]} {
    return
  }
  global_route -start_incremental
  foreach net $::top_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_trim_drc.rpt -verbose 0
  extract_for_timer $::env(TOP_EXTRACTION_RULES)
  utl::info FLW 953 "[llength $::top_touched] pad cells taken out after routing, their nets routed again"
  set ::top_touched {}
}

# Gates
foreach {name regions} {dish {dish0 dish1 dish2 dish3} lms lms pack pack} {
  set gate [$block findInst u_cg_[lindex $regions 0].u_cell]
  set at [::top_arrival [get_pins u_cg_[lindex $regions 0].u_cell/CLK] slow]
  lassign $::env(TRUNK_GATE_WINDOW) gate_low gate_high
  set excess [expr {$at > $gate_high ? $at - ($gate_low + $gate_high) / 2 : 0.0}]
  set entry [expr {$name eq "dish" ? [[$block findInst clk_dsp_trunk_hub] findITerm A] : [$gate findITerm CLK]}]
  set taken [::top_take_out [::top_upstream_pads $entry] $excess]
  utl::info FLW 950 [format "gates %s: clock pin at %.3f ns on extracted wires, %.3f ns of pads taken out" $name $at $taken]
}
::top_reroute_touched

# Branches, against the middle of the partitions' leaves as the gates now leave them
set dish_times {}
foreach dish {0 1 2 3} {
  set pin [get_pins u_dish$dish/clk_dsp]
  set at [::top_arrival $pin slow]
  set slew [get_property $pin slew_max]
  lassign [::partition_tree_latency $::env(PARTITION_SLOW_LIB) $slew] tree_low tree_high
  utl::info FLW 954 [format "u_dish%d/clk_dsp at %.3f ns, slew %.3f ns, view tree %.3f to %.3f ns" $dish $at $slew $tree_low $tree_high]
  lappend dish_times [expr {$at + $tree_low}] [expr {$at + $tree_high}]
}
set aim [expr {([tcl::mathfunc::min {*}$dish_times] + [tcl::mathfunc::max {*}$dish_times]) / 2}]
set aim [expr {min(max($aim, $window_low + 0.15), $window_high - 0.15)}]
utl::info FLW 951 [format "partition leaves %.3f to %.3f ns; branches aimed at %.3f ns" \
  [tcl::mathfunc::min {*}$dish_times] [tcl::mathfunc::max {*}$dish_times] $aim]
dict for {region net} [::top_dsp_regions] {
  if {[string match gate_dish* $region]} {
    continue
  }
  set mean [::top_mean_arrival [::top_branch_sinks $net] slow]
  set pads {}
  foreach inst [::top_downstream_pads $net] {
    if {[[$inst getMaster] getName] ne $::env(GATE_LOAD_CELL)} {
      lappend pads $inst
    }
  }
  set taken [::top_take_out $pads [expr {$mean - $aim}]]
  utl::info FLW 952 [format "branch %s: leaves at %.3f ns on extracted wires, %.3f ns of pads taken out" $region $mean $taken]
}
::top_reroute_touched
