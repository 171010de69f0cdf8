# Slew at every pin of every clock network of the whole block, in one mode and corner
source [file dirname [info script]]/load.tcl

set corner [env_or_stop CHECK_CORNER]
set mode [env_or_stop CHECK_MODE]
set limit [env_or_stop CHECK_CLOCK_SLEW_LIMIT]

load_flat $corner
annotate_flat $corner
read_mode_sdc $top_level $mode

# Buffers, gates, muxes and the clock pins of flops and macros
set pins 0
set over 0
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {[get_property [get_cells -of_objects $pin] is_hierarchical]} continue
  if {![sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    stop "no slew at clock pin [get_full_name $pin]"
  }
  incr pins
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $limit} {
    incr over
    if {$over <= 20} {
      puts [format "OVER %s %.4f" [get_full_name $pin] $slew]
    }
  }
}
if {$pins == 0} {
  stop "no clock network pins found"
}
puts [format "SLEW %d %d %.4f %s" $pins $over $worst_slew $worst_pin]
puts "DONE"
