# Functional ECO: release 1.1's routed partition takes on the new synthesis
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(LAYOUT_STEPS_TCL)
set began [clock seconds]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)

# Constraints as in the flow after the tree
set ::clock_tree_built 1
read_sdc $::env(DISH_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_from_extraction_rules $::env(DISH_EXTRACTION_RULES)
source $::env(DISH_FLOW_DIR)/global_route.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# Start cells and their places
set block [ord::get_db_block]
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc is_filler {inst} {
  return [expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}]
}

# Changed cones in, dead gates out
puts "start: [open_layout_edits]"
take_on_netlist $::env(ECO_NETLIST)

# Only new cells and cells of another size may move; fillers make room
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
      && ![is_filler $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "routed: [route_layout_edits]"

# The edit's own timing misses, repaired on extracted wires with the start still locked
repair_on_extracted_wires $::env(DISH_ECO_SETUP_MARGIN) $::env(DISH_ROUTED_HOLD_MARGIN) $::env(DISH_EXTRACTION_RULES)
set routed [route_layout_edits]
puts "repaired: $routed"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[dict get $routed violations] != 0 || [dict get $routed overflow] != 0} {
  error "the changed nets did not route clean: $routed"
}
if {[dict get $routed setup] < 0 || [dict get $routed hold] < 0} {
  error "the edit leaves a timing miss: $routed"
}


set antennas [check_antennas]
if {$antennas != 0} {
  error "$antennas antenna violations on the routed edit"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# What the edit did to the start's cells
set counts [dict create added 0 removed 0 resized 0 moved 0]
set now {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  dict set now $name 1
  if {![dict exists $start $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $start $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr counts resized
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    dict incr counts moved
    puts "moved: $name"
  }
}
dict for {name record} $start {
  if {![dict exists $now $name] && [lsearch -exact $::env(FILL_CELLS) [lindex $record 0]] < 0} {
    dict incr counts removed
    puts "removed: $name [lindex $record 0]"
  }
}
puts "cells: $counts"
if {[dict get $counts moved] != 0} {
  error "[dict get $counts moved] start cells moved"
}

# Scan chains as the edit leaves them, logged as the stitch step logs them
proc scan_successors {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set count 0
  set last ""
  while 1 {
    set next [scan_successors $net]
    if {[llength $next] != 1} {
      error "scan chain $index splits or stops after [expr {$last eq "" ? "scan_in" : [$last getName]}]: $next"
    }
    set next [lindex $next 0]
    if {$next eq "scan_out\[$index\]"} {
      break
    }
    if {[string match scan_out* $next]} {
      error "scan chain $index ends at $next"
    }
    set last $next
    incr count
    set net [[$last findITerm Q] getNet]
  }
  utl::info FLW 303 "chain $index: $count flops on [lindex $chain_clocks $index], last [$last getName]"
}

write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v
write_sdc $::env(RESULTS_DIR)/6_final.sdc
puts "eco: [expr {[clock seconds] - $began}] s"
