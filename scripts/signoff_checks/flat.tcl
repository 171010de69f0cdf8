# Setup and hold of the whole hierarchy, flat, in one mode and corner
source [file dirname [info script]]/load.tcl

set corner [env_or_stop CHECK_CORNER]
set mode [env_or_stop CHECK_MODE]

load_flat $corner
annotate_flat $corner
read_mode_sdc $top_level $mode

# The timer frees the paths of one search at the next, so each is read at once
foreach name [lmap clock [all_clocks] {get_name $clock}] {
  foreach {check side} {setup max hold min} {
    set worst [find_timing_paths -path_delay $side -to [get_clocks $name] -sort_by_slack]
    if {[llength $worst] == 0} {
      puts "SLACK $name $check none 0 0"
      continue
    }
    set wns [tcl::mathfunc::min {*}[lmap path $worst {get_property $path slack}]]
    set failing [find_timing_paths -path_delay $side -to [get_clocks $name] -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0.0]
    set tns [tcl::mathop::+ 0.0 {*}[lmap path $failing {get_property $path slack}]]
    puts [format "SLACK %s %s %.4f %.4f %d" $name $check $wns $tns [llength $failing]]
  }
}

# A driver without parasitics counts only when its net has a load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing 0
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]] == 1} {
    set net [get_nets -quiet $name]
  } else {
    stop "unparsed annotation line: $line"
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    puts "UNANNOTATED $name"
    incr missing
  }
}
puts "ANNOTATION $missing"
puts "DONE"
