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
