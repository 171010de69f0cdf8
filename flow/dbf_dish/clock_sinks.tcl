# Clock arrival at each register and macro clock pin of one clock, midway between early and late
# The timer counts the SRAMs' clock pins among the registers
proc ::dish_clock_sinks {clock} {
  return [all_registers -rise_clock $clock -edge_triggered -clock_pins]
}

proc ::dish_clock_arrivals {clock corner} {
  set head "($clock ^) r "
  set arrivals {}
  foreach pin [::dish_clock_sinks $clock] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc ::dish_clock_spread {arrivals} {
  set times [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  return [list $low $high [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# Clock pins behind the bank clock gates, through buffers and inverters
proc ::dish_gated_sinks {} {
  set found {}
  set front [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "direction == output"]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        set library_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $load]]
        if {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]} {
          lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        } else {
          lappend found $name
        }
      }
    }
    set front $next
  }
  return $found
}
