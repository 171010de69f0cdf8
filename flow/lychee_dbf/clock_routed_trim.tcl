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

# Fast-corner floor of the gates
# The pads ahead of the gates are set for the slow corner, and cells run 2.2 to 2.4 times
# faster at the fast one, so a gate low in its slow window can be reached at the fast
# corner sooner than the block states. A gate group under the floor is brought up to the
# fast aim while its slow arrival stays under the window's top, and for the dish gates
# while the partitions' leaves stay in the leaf window. The pad nearest the gate takes the
# next smaller buffer where that is enough, else the smallest pad cell whose fast delay,
# at the cells' largest corner ratio of 2.4, reaches the aim is put ahead of it, else the
# larger of the two edits that fit. The branch trim below gives the time back behind the
# LMS and packer gates. On release 1.9's layouts the flow's extraction read the gates'
# fast arrival 0.002 to 0.039 ns sooner than the trunk report.
lassign $::env(TRUNK_GATE_FAST_FLOOR) fast_floor fast_aim
set pad_cells [lsort -stride 2 -index 1 -real $::env(TRUNK_PAD_CELLS)]
set gate_groups {dish {dish0 dish1 dish2 dish3} lms lms pack pack}

proc ::top_group_arrival {regions corner} {
  set times [lmap region $regions {::top_arrival [get_pins u_cg_$region.u_cell/CLK] $corner}]
  expr {$corner eq "fast" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}
}

# Latest leaf of the partitions through their view, at the slow corner
proc ::top_partition_latest {} {
  set latest 0.0
  foreach dish {0 1 2 3} {
    set pin [get_pins u_dish$dish/clk_dsp]
    lassign [::partition_tree_latency $::env(PARTITION_SLOW_LIB) [get_property $pin slew_max]] tree_low tree_high
    set latest [expr {max($latest, [::top_arrival $pin slow] + $tree_high)}]
  }
  return $latest
}

proc ::top_resize {inst master} {
  $inst setDoNotTouch 0
  replace_cell [get_cells [$inst getName]] [get_lib_cells $master]
  $inst setDoNotTouch 1
}

for {set round 0} {$round < 3} {incr round} {
  set edits {}
  foreach {name regions} $gate_groups {
    set slow [::top_group_arrival $regions slow]
    set fast [::top_group_arrival $regions fast]
    utl::info FLW 955 [format "gates %s: clock pin at %.3f ns slow, %.3f ns fast, floor %.3f ns" $name $slow $fast $fast_floor]
    if {$fast >= $fast_floor} {
      continue
    }
    set entry [expr {$name eq "dish" ? [[$block findInst clk_dsp_trunk_hub] findITerm A] :
                     [[$block findInst u_cg_$name.u_cell] findITerm CLK]}]

    # The dish gates' edits move the partitions' leaves with them, which must stay in the
    # leaf window
    set top $gate_high
    if {$name eq "dish"} {
      set top [expr {min($gate_high, $slow + $window_high - [::top_partition_latest])}]
    }

    # The nearest pad one buffer size down, timed on its present wires
    set resize ""
    set nearest [lindex [::top_upstream_pads $entry] 0]
    if {$nearest ne "" && [regexp {^(sg13g2_buf)_(\d+)$} [[$nearest getMaster] getName] -> family size] && $size > 1} {
      set old [[$nearest getMaster] getName]
      set smaller ${family}_[expr {$size == 16 ? 8 : $size / 2}]
      ::top_resize $nearest $smaller
      set resized_slow [::top_group_arrival $regions slow]
      set resized_fast [::top_group_arrival $regions fast]
      ::top_resize $nearest $old
      if {$resized_slow <= $top} {
        set resize [list resize $nearest $smaller $resized_fast]
      }
    }

    # Pad cells that fit, smallest first
    set insert ""
    set largest ""
    foreach {cell delay} $pad_cells {
      if {$slow + $delay > $top} {
        break
      }
      set largest [list insert $cell [expr {$fast + $delay / 2.4}]]
      if {$fast + $delay / 2.4 >= $fast_aim} {
        set insert $largest
        break
      }
    }

    if {[llength $resize] && [lindex $resize 3] >= $fast_aim} {
      set edit $resize
    } elseif {[llength $insert]} {
      set edit $insert
    } elseif {[llength $resize] && (![llength $largest] || [lindex $resize 3] >= [lindex $largest 2])} {
      set edit $resize
    } elseif {[llength $largest]} {
      set edit $largest
    } else {
      utl::warn FLW 956 [format "gates %s: no edit keeps the slow arrival under %.3f ns" $name $top]
      continue
    }
    lappend edits $name $entry $edit
  }
  if {![llength $edits]} {
    break
  }

  # The edits made, each new cell placed legally, and the nets touched routed again
  global_route -start_incremental
  foreach {name entry edit} $edits {
    if {[lindex $edit 0] eq "resize"} {
      lassign $edit kind inst master
      ::top_resize $inst $master
      lappend ::top_touched [[$inst findITerm A] getNet] [::top_output_net $inst]
      utl::info FLW 957 "gates $name: [$inst getName] made $master for the fast floor"
    } else {
      set cell [lindex $edit 1]
      set box [[$entry getInst] getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 3.78}]]
      set net [$entry getNet]
      set pin [get_pins [[$entry getInst] getName]/[[$entry getMTerm] getName]]
      set inst [::top_pad $cell $net $pin $location clk_dsp_pad_trunk_${name}_fast_$round]
      lappend ::top_touched $net [::top_output_net $inst]
      utl::info FLW 957 "gates $name: [$inst getName] ($cell) put ahead of the gate for the fast floor"
    }
  }
  source [file join [file dirname [info script]] clock_layers.tcl]
  detailed_placement
  foreach net $::top_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_floor_drc.rpt -verbose 0
  extract_for_timer $::env(TOP_EXTRACTION_RULES)
  set ::top_touched {}
}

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
