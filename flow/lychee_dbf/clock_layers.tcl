# The clk_dsp trunk, every net under its non-default rule, on Metal5 and TopMetal1
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clk_trunk"} {
    lappend trunk_nets [$net getName]
  }
}
if {[llength $trunk_nets]} {
  set_net_routing -layers $::env(TRUNK_LAYERS) [get_nets $trunk_nets]
}
utl::info FLW 915 "[llength $trunk_nets] trunk nets on $::env(TRUNK_LAYERS)"
