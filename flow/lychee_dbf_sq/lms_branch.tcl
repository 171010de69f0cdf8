# The LMS branch aimed below the other branches
# Sign-off's extraction puts the LMS leaves about 0.145 ns after the flow's, and the LMS
# tree spreads over about 0.1 ns, so at the common aim its latest leaves would end past
# 4.85 ns. The routed stage holds its latest leaf under the window's end as well.
# Pads come off the end of its chain until its leaves are at or under the lower aim, and
# smaller ones go back on up to it.
set lms_aim [expr {$aim - $::env(LMS_BRANCH_LOWER)}]
set lms_net [dict get [::top_dsp_regions] gate_lms]
set lms_sinks [::top_branch_sinks $lms_net]
set lms_before [::top_mean_arrival $lms_sinks slow]
set lms_pads {}
foreach inst [::top_downstream_pads $lms_net] {
  if {[[$inst getMaster] getName] ne $::env(GATE_LOAD_CELL)} {
    lappend lms_pads $inst
  }
}
set lms_taken 0
while {[llength $lms_pads] && [::top_mean_arrival $lms_sinks slow] > $lms_aim} {
  set lms_end_net [::top_unpad [lindex $lms_pads end]]
  set lms_pads [lrange $lms_pads 0 end-1]
  estimate_parasitics -placement
  incr lms_taken
}
set lms_tail [expr {[llength $lms_pads] ? [lindex $lms_pads end] : [lindex [::top_downstream_pads $lms_net] 0]}]
set lms_box [$lms_tail getBBox]
set lms_location [list [expr {[$lms_box xMin] / double($dbu)}] [expr {[$lms_box yMin] / double($dbu) + 3.78}]]
lassign [::top_pad_chain [::top_output_net $lms_tail] $lms_sinks 0 $lms_location clk_dsp_pad_lms_lower $lms_aim \
  $::env(BRANCH_PAD_CELLS) 0] lms_end_net lms_added
set lms_times [lmap pin $lms_sinks {::top_arrival $pin slow}]
utl::info FLW 962 [format "branch lms: mean %.3f ns, %d pad cells out and %d in, leaves at %.3f to %.3f ns, aim %.3f" \
  $lms_before $lms_taken $lms_added [tcl::mathfunc::min {*}$lms_times] [tcl::mathfunc::max {*}$lms_times] $lms_aim]
