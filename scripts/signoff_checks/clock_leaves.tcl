# Arrival of clk_dsp at every flop and macro clock pin of the whole block, by region
source [file dirname [info script]]/load.tcl

set corner [env_or_stop CHECK_CORNER]
set gates {u_cg_dish0 u_cg_dish1 u_cg_dish2 u_cg_dish3 u_cg_lms u_cg_pack}

load_flat $corner
annotate_flat $corner
read_mode_sdc $top_level func

proc gate_cell {gate} {
  set cell [get_cells -quiet "$gate.u_cell $gate/u_cell"]
  if {[llength $cell] != 1} {
    stop "gate $gate has no single cell"
  }
  return [get_full_name $cell]
}

# Clock pins below a gate's output, through buffers and inverters of the top
proc gated_sinks {pin} {
  set found {}
  set front [list $pin]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach net [get_nets -quiet -of_objects $driver] {
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set name [get_full_name $load]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          set cell [get_cells -of_objects $load]
          set library_cell [get_lib_cells -quiet -of_objects $cell]
          set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
          if {[llength $library_cell] == 1 && ([get_property $library_cell is_buffer] || [get_property $library_cell is_inverter])} {
            lappend next {*}$outputs
          } else {
            lappend found $name
          }
        }
      }
    }
    set front $next
  }
  return $found
}

foreach gate $gates {
  set cell [gate_cell $gate]
  set arrival [rise_arrival [get_pins $cell/CLK] clk_dsp]
  set gated [rise_arrival [get_pins $cell/GCLK] clk_dsp]
  if {![string is double -strict $arrival] || ![string is double -strict $gated]} {
    stop "no clk_dsp arrival at $cell"
  }
  puts [format "GATE %s %s %.4f %.4f" $gate $cell $arrival [expr {$gated - $arrival}]]
}

set region [dict create]
foreach gate {u_cg_lms u_cg_pack} {
  foreach name [gated_sinks [get_pins [gate_cell $gate]/GCLK]] {
    dict set region $name [string range $gate 5 end]
  }
}

set gate_cells [lmap gate $gates {gate_cell $gate}]
set counts [dict create]
foreach pin [all_registers -clock clk_dsp -clock_pins] {
  set name [get_full_name $pin]
  if {[get_full_name [get_cells -of_objects $pin]] in $gate_cells} continue
  if {[regexp {^(u_dish[0-3])/} $name -> dish]} {
    set place $dish
  } elseif {[dict exists $region $name]} {
    set place [dict get $region $name]
  } else {
    set place ungated
  }
  set arrival [rise_arrival $pin clk_dsp]
  if {$arrival eq "none"} {
    dict incr counts other_clock
    continue
  }
  if {$arrival eq ""} {
    stop "no clk_dsp arrival at $name"
  }
  puts [format "LEAF %s %s %.4f" $place $name $arrival]
  dict incr counts $place
}

# Every region has leaves, or the classification went wrong
foreach place {u_dish0 u_dish1 u_dish2 u_dish3 lms pack ungated} {
  if {![dict exists $counts $place]} {
    stop "no clk_dsp leaf found in region $place"
  }
}
puts "DONE"
