# After detailed routing: the clk_pkt branches balanced on extracted wires, then the routed
# trim as released with the LMS branch's latest leaf held under the window's end, the
# routed repair with the configuration bounds, stronger drivers where sign-off's slow
# wires need them, the released antenna rounds, and spare flops kept on leaves of at most
# eight loads
source [file join [file dirname [info script]] clock_pkt_routed.tcl]
source [file join [file dirname [info script]] released.tcl]
::source_released clock_routed_trim.tcl
source [file join [file dirname [info script]] lms_branch_routed.tcl]

# Port budgets from the routed and trimmed tree, as in the released routed stage
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYOUT_STEPS_TCL)
extract_for_timer $::env(TOP_EXTRACTION_RULES)
source [file join [file dirname [info script]] test_pin_bounds.tcl]
source [file join $::env(RELEASED_TOP_DIR) config_bounds.tcl]
::config_bound $::env(CONFIG_BOUND_MARGIN)
repair_on_extracted_wires $::env(TOP_ROUTED_SETUP_MARGIN) $::env(TOP_ROUTED_HOLD_MARGIN) $::env(TOP_EXTRACTION_RULES)

# Sign-off times the slow corner with the rules' capacitance times 1.12. Repair chains of
# small inverters on the time bus to the far partitions slow down with that load (setup
# +0.64 ns on the flow's extraction, -0.07 ns at sign-off), and the routed repair does not
# size them for the margin alone. On the scaled wires, each buffer or inverter on a path
# under the routed setup margin is made stronger until its edge is within the bound.
set slow_capacitance_scale 1.12
set slow_driver_slew 0.75

proc ::scaled_extraction_rules {rules scale path} {
  set in [open $rules]
  set out [open $path w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> kind]} {
      set scaled [expr {$kind ne "RESOVER"}]
    }
    set fields [regexp -all -inline {\S+} $line]
    if {$scaled && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling fringe resistance
      set line "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
    }
    puts $out $line
  }
  close $in
  close $out
}

proc ::strengthen_slow_drivers {margin bound} {
  set block [ord::get_db_block]
  set drivers {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 10000 -endpoint_path_count 1 \
                  -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(sg13g2_(?:inv|buf))_(\d+)$} [get_property $cell ref_name] -> family size]} continue
      dict set drivers [get_full_name $cell] [list $pin $family $size]
    }
  }
  set changed 0
  dict for {name item} $drivers {
    lassign $item pin family size
    set old $size
    foreach larger {2 4 8 16} {
      if {[get_property $pin slew_max] <= $bound} break
      if {$larger <= $size} continue
      replace_cell [get_cells $name] [get_lib_cells ${family}_$larger]
      set size $larger
    }
    if {$size != $old} {
      puts "slow driver $name: ${family}_$old to ${family}_$size, edge [format %.3f [get_property $pin slew_max]] ns"
      incr changed
    }
  }
  return $changed
}

set slow_rules $::env(OBJECTS_DIR)/slow_rcx_patterns.rules
::scaled_extraction_rules $::env(TOP_EXTRACTION_RULES) $slow_capacitance_scale $slow_rules
extract_for_timer $slow_rules
if {[::strengthen_slow_drivers $::env(TOP_ROUTED_SETUP_MARGIN) $slow_driver_slew] > 0} {
  detailed_placement
  detailed_route -droute_end_iter 64
}

::source_released antenna_signoff.tcl

# Spare flops off leaves that the diodes filled, and the antenna rounds again on the nets
# routed anew
source [file join [file dirname [info script]] spare_leaves.tcl]
global_route -start_incremental
set spare_nets [::spare_leaves_free $::env(SPARE_LEAF_SINKS)]
if {[llength $spare_nets]} {
  ::antenna_reroute $spare_nets
  ::source_released antenna_signoff.tcl
} else {
  global_route -end_incremental
}
