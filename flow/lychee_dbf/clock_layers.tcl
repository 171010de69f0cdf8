# The clk_dsp trunk, every net under its non-default rule, on Metal5 and TopMetal1
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clk_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
source $::env(LAYOUT_STEPS_TCL)
if {[llength $trunk_nets]} {
  route_nets_on_layers $trunk_nets $::env(TRUNK_LAYERS)
}
utl::info FLW 915 "[llength $trunk_nets] trunk nets on $::env(TRUNK_LAYERS)"
