# Arrival of the configuration bus at each partition in flat timing, slow corner
source [file dirname [info script]]/load.tcl

load_flat slow
annotate_flat slow
read_mode_sdc lychee_dbf func

# Latest arrival at a pin, either edge
proc latest_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set latest ""
  foreach {all early late} [regexp -all -inline {\(clk_dsp [\^v]\) [rf] +([-0-9.]+):([-0-9.]+)} $text] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  return $latest
}

foreach index {0 1 2 3} {
  set dish u_dish$index

  # Mean clk_dsp arrival at the partition's registers and macros, as its constraints count
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [list $dish/*/CLK $dish/*/A_CLK $dish/*/B_CLK]] {
    set arrival [rise_arrival $pin clk_dsp]
    if {$arrival eq ""} {
      stop "unreadable clock arrival at [get_full_name $pin]"
    }
    if {$arrival eq "none"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    stop "no clk_dsp sinks in $dish"
  }
  puts [format "MEAN %d %.4f %d" $index [expr {$total / $count}] $count]

  # Each input is read at its loads inside the partition
  foreach port [get_pins $dish/cfg_*] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_property $port lib_pin_name]
    set latest ""
    foreach load [get_pins -quiet -of_objects [get_nets -quiet $dish/$name] -filter "direction == input"] {
      set arrival [latest_arrival $load]
      if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
        set latest $arrival
      }
    }
    if {$latest eq ""} {
      stop "no arrival at the loads of $dish/$name"
    }
    puts [format "ARRIVAL %d %s %.4f" $index $name $latest]
  }
}
puts "DONE"
