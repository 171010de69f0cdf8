# Latest arrival of both scan_en edges at every scan-enable pin, flat, at one corner
source [file dirname [info script]]/load.tcl

set corner [env_or_stop CHECK_CORNER]
set mode [env_or_stop CHECK_MODE]

load_flat $corner
annotate_flat $corner

# The mode's SDC gives the port's driving cell, the output loads and the derates. Its case
# analysis on scan_en is taken off so that both edges propagate, and test_mode stays 1.
read_mode_sdc $top_level $mode
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_input_delay 0.0 [get_ports scan_en]

# Scan-enable pins by kind
set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}
set pins [get_pins -hierarchical */SCE]
if {[llength $pins] == 0} {
  stop "no scan-enable pin in the netlist"
}
foreach pin $pins {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[get_property $cell is_clock_gate]} {
    set kind [expr {[string first / $name] < 0 ? "regional" : "bank"}]
  } elseif {[dict exists $registers $name]} {
    set kind flop
    dict unset registers $name
  } else {
    set kind other
  }
  puts "PIN $kind [get_full_name $pin] [get_property $cell ref_name]"
}

# Registers left without a scan-enable pin, clock gates and memories aside
dict for {name _} $registers {
  set cell [get_cells $name]
  if {![get_property $cell is_clock_gate] && ![get_property $cell is_memory]} {
    puts "UNSCANNED $name [get_property $cell ref_name]"
  }
}

# Both pin edges of each source edge are read, since a pin may see either
foreach edge {rise fall} {
  set ends [find_timing_paths -${edge}_from [get_ports scan_en] -to $pins -unconstrained -path_delay max \
              -group_path_count [expr {2 * [llength $pins]}] -endpoint_path_count 2]
  set latest ""
  foreach end $ends {
    set point [lindex [get_property $end points] end]
    set arrival [get_property $point arrival]
    puts [format "ARRIVAL %s %s %.4f" $edge [get_full_name [get_property $end endpoint]] $arrival]
    if {$latest eq "" || $arrival > [lindex $latest 1]} {
      set latest [list [get_property $end endpoint] $arrival]
    }
  }
  if {$latest ne ""} {
    report_checks -${edge}_from [get_ports scan_en] -to [lindex $latest 0] -unconstrained -path_delay max \
      -fields {slew cap fanout} -digits 4
  }
}
puts "DONE"
