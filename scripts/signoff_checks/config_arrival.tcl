# Arrival of the configuration bus at each partition in flat timing, slow corner
source [file dirname [info script]]/load.tcl

# The top's tree stage has no wires yet. A session of the layout tool, which reads the
# flow's databases, first writes its netlist and placement-estimated parasitics the way
# the flow's stage reports estimate them, with the slow corner's 12% more capacitance
# that the extracted layouts get.
if {[info exists ::env(CHECK_TREE_DATABASE)] && $::env(CHECK_TREE_DATABASE) ne ""} {
  set database [need_file $::env(CHECK_TREE_DATABASE)]
  set out $work/$top_level
  file mkdir $out

  read_kit_liberty slow $top_level
  read_liberty [need_file [env_or_stop CHECK_PARTITION_LIB]]
  read_db $database
  set block [ord::get_db_block]
  if {[$block getName] ne $top_level} {
    stop "$database holds [$block getName], not the top"
  }
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
      stop "$database has routed nets; the tree stage has none"
    }
  }

  source [need_file $platform/setRC.tcl]
  source [need_file [env_or_stop LAYOUT_STEPS_TCL]]
  estimate_from_extraction_rules [need_file $platform/rcx_patterns.rules]
  estimate_parasitics -placement -spef_file $out/slow.[pid].spef.tmp

  set stream [open [need_file $out/slow.[pid].spef.tmp]]
  set text [read $stream]
  close $stream
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT 1.12 PF\n" text]} {
    stop "no capacitance unit line to scale in $out/slow.[pid].spef.tmp"
  }
  set stream [open $out/slow.[pid].spef.tmp w]
  puts -nonewline $stream $text
  close $stream
  write_verilog $out/$top_level.[pid].v.tmp

  file rename -force $out/slow.[pid].spef.tmp $out/slow.spef
  file rename -force $out/$top_level.[pid].v.tmp $out/$top_level.v
  set stream [open $out/slow.source w]
  puts $stream "$database placement estimate, capacitance x1.12"
  close $stream
  puts "DONE"
  exit
}

load_flat slow
annotate_flat slow
read_mode_sdc $top_level func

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
