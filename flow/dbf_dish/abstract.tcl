# Abstract of the routed partition for the top's floorplan and routing
read_db $::env(RESULTS_DIR)/6_final.odb
set lef $::env(VIEWS_DIR)/dbf_dish.lef

# Every layer that the partition uses is blocked over its whole outline. The TopMetal1
# straps stay as the supply pins.
write_abstract_lef -bloat_occupied_layers $lef

# The top's antenna check and repair see the partition's side of each net only through
# the pin's antenna values: gate area on every input, diffusion on every output
set file [open $lef]
set text [read $file]
close $file
set bare {}
foreach {block name body} [regexp -all -inline {  PIN ([^\n]+?)\n(.*?)  END [^\n]+?\n} $text] {
  if {![string match "*USE SIGNAL*" $body]} {
    continue
  }
  set needed [expr {[string match "*DIRECTION INPUT*" $body] ? "ANTENNAGATEAREA" : "ANTENNADIFFAREA"}]
  if {![regexp "$needed \\S+ LAYER" $body]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  utl::error FLW 701 "[llength $bare] pins of the abstract have no antenna values: [lrange $bare 0 9]"
}
