# Netlist and per-corner parasitics of one level, from its layout
source [file dirname [info script]]/load.tcl

set level [env_or_stop CHECK_LEVEL]
set corner [env_or_stop CHECK_CORNER]
set layout [need_file [env_or_stop CHECK_DEF]]
set out $work/$level
file mkdir $out

read_kit_lef $level
if {$level eq $top_level} {
  read_lef [need_file [env_or_stop CHECK_PARTITION_LEF]]
}
read_kit_liberty $corner $level
read_def $layout

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
    incr routed
  }
}

# Fill cells have no timing view and no connection
set fill {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master]} {
    lappend fill $master
  }
}
write_verilog -remove_cells [lsort -unique $fill] $out/$level.[pid].v.tmp

# The kit's extraction rules hold one nominal model. As in sign-off, the slow corner
# takes its wire capacitance 12% up and the fast corner 12% down, resistance unchanged.
# A layout without wires (a stage before routing) gets the placement estimate, and says so.
if {$routed > 0} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file [need_file $platform/rcx_patterns.rules]
  write_spef $out/$corner.[pid].spef.tmp
  set scale [dict get {slow 1.12 fast 0.88} $corner]
  set stream [open $out/$corner.[pid].spef.tmp]
  set text [read $stream]
  close $stream
  if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
    stop "no capacitance unit line to scale in $out/$corner.[pid].spef.tmp"
  }
  set stream [open $out/$corner.[pid].spef.tmp w]
  puts -nonewline $stream $text
  close $stream
  set kind "extracted, capacitance x$scale"
} else {
  source [need_file $platform/setRC.tcl]
  estimate_parasitics -placement -spef_file $out/$corner.[pid].spef.tmp
  set kind "placement estimate"
}
need_file $out/$corner.[pid].spef.tmp
file rename -force $out/$corner.[pid].spef.tmp $out/$corner.spef
file rename -force $out/$level.[pid].v.tmp $out/$level.v

set stream [open $out/$corner.source w]
puts $stream "$layout $kind, $routed routed nets"
close $stream
puts "$level $corner: $kind parasitics from $layout ($routed routed nets)"
puts "DONE"
