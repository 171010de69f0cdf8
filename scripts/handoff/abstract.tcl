# Abstract of the routed block for the chip's floorplan and routing
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lef $::env(HANDOFF_ABSTRACT)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(HANDOFF_MACRO_LEFS) {
  read_lef $macro
}
read_def $::env(HANDOFF_DEF)

# Every layer that the block uses is blocked over its outline. The TopMetal2 straps stay
# as the supply pins.
file mkdir [file dirname $lef]
write_abstract_lef -bloat_occupied_layers $lef.tmp

# The chip's antenna check sees the block's side of each net only through the pin's
# antenna values: gate area on every input, diffusion on every output. Inputs that the
# design does not read (upper AHB address bits, burst type) reach no gate.
set unread {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    lappend unread [$bterm getName]
  }
}
puts "[llength $unread] pins reach no cell: $unread"

set file [open $lef.tmp]
set text [read $file]
close $file
set bare {}
foreach {block name body} [regexp -all -inline {  PIN ([^\n]+?)\n(.*?)  END [^\n]+?\n} $text] {
  if {![string match "*USE SIGNAL*" $body] || $name in $unread} {
    continue
  }
  set needed [expr {[string match "*DIRECTION INPUT*" $body] ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  if {![regexp "$needed \\S+ LAYER" $body]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  puts "ERROR [llength $bare] pins of the abstract have no antenna values: [lrange $bare 0 9]"
  exit 2
}
file rename -force $lef.tmp $lef
puts "DONE abstract $lef"
