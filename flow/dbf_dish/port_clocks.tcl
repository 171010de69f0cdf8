# Clock arrival at the partition's port registers at one corner, the only one loaded in this session
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# A layout from DEF needs the flow's LEFs
set database $::env(PORT_CLOCKS_LAYOUT)
if {[string match *.def $database]} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

# Test pins held at 0 as in functional sign-off, or scan_en would reach every flop
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/dbf_dish.sdc
set_propagated_clock [all_clocks]

# Wires extracted and scaled as for the timing views
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set out $::env(PORT_CLOCKS_FILE)
set spef [file rootname $out].spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(DISH_EXTRACTION_RULES)
write_spef $spef.nominal

set stream [open $spef.nominal]
set text [read $stream]
close $stream
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
  utl::error FLW 711 "no capacitance unit line to scale in $spef.nominal"
}
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
file delete $spef.nominal
read_spef $spef
file delete $spef

# Port registers, each with the port groups that reach it. An input reaches the pins that
# carry a check against a clock pin of their own cell, and a clock gate counts as a register.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set groups {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set group in:[regsub {\[\d+\]$} $name ""]
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set cell [get_full_name [get_property $pin instance]]
    foreach edge [get_timing_edges -to $pin] {
      set from [get_property $edge from_pin]
      if {[get_property $from is_clock] && [get_full_name [get_property $from instance]] eq $cell} {
        dict lappend groups [get_full_name $from] $group
        set clock_pins([get_full_name $from]) $from
      }
    }
  }
}

foreach port [all_outputs] {
  set group out:[regsub {\[\d+\]$} [get_full_name $port] ""]
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      dict lappend groups [get_full_name $pin] $group
      set clock_pins([get_full_name $pin]) $pin
    }
  }
}

# Early and late arrival of every rising clock edge at each register's clock pin
set stream [open $out.new w]
puts $stream "database $database corner $corner"
set lines 0
foreach name [lsort [dict keys $groups]] {
  with_output_to_variable text [list report_arrival -digits 6 $clock_pins($name)]
  set found [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text]
  if {![llength $found]} {
    utl::error FLW 712 "no rising clock arrival at $name"
  }
  foreach {match clock early late} $found {
    puts $stream [format "%s %s %.6f %.6f %.6f %s" $clock $name $early $late \
      [expr {($early + $late) / 2.0}] [join [lsort -unique [dict get $groups $name]] ,]]
    incr lines
  }
}
puts $stream "registers $lines"
close $stream
file rename -force $out.new $out
puts "port clocks $corner: $lines register clock pins from $database"
