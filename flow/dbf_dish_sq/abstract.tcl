# Abstract of the partition at one stage, under the derivative's cell name
read_db $::env(RESULTS_DIR)/$::env(VIEW_STAGE).odb
set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

# Every layer that the partition uses is blocked over its whole outline. The TopMetal1
# straps stay as the supply pins.
write_abstract_lef -bloat_occupied_layers $lef

# The top's antenna check and repair see the partition's side of each net only through
# the pin's antenna values: gate area on every input, diffusion on every output. Only the
# routed partition has them, so an early abstract serves the top's floorplan and tree but
# not its antenna repair.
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
if {[llength $bare] && $::env(VIEW_STAGE) ne "6_final"} {
  utl::warn FLW 703 "[llength $bare] pins of the early abstract from $::env(VIEW_STAGE) have no antenna values"
} elseif {[llength $bare]} {
  utl::error FLW 701 "[llength $bare] pins of the abstract have no antenna values: [lrange $bare 0 9]"
}

# Supply pins after the signal pins, whatever order the database holds its pins in
set supplies {}
set others $text
foreach {block name body} [regexp -all -inline {  PIN ([^\n]+?)\n(.*?)  END [^\n]+?\n} $text] {
  if {[regexp {USE (POWER|GROUND) ;} $body]} {
    append supplies $block
    set others [string map [list $block ""] $others]
  }
}
set at [string first "  OBS\n" $others]
if {$at < 0} {
  utl::error FLW 702 "the abstract has no OBS section to put the supply pins before"
}
set file [open $lef w]
puts -nonewline $file "[string range $others 0 [expr {$at - 1}]]$supplies[string range $others $at end]"
close $file
