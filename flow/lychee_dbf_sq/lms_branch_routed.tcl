# The LMS branch's latest leaf held under the end of the leaf window
# Sign-off's extraction reads the LMS leaves about 0.145 ns later than the flow's, and the
# branch grows more from the tree to the routed layout than the partitions do. After the
# routed trim, while the latest LMS leaf on extracted wires lies past the window's end
# less LMS_ROUTED_MARGIN, a pad cell comes off its chain: the smallest one that brings it
# under, else the largest. The touched nets are routed again.
lassign $::env(LEAF_WINDOW) lms_window_low lms_window_high
set lms_limit [expr {$lms_window_high - $::env(LMS_ROUTED_MARGIN)}]
set lms_net [dict get [::top_dsp_regions] gate_lms]
set lms_sinks [::top_branch_sinks $lms_net]

proc ::lms_latest {sinks} {
  tcl::mathfunc::max {*}[lmap pin $sinks {::top_arrival $pin slow}]
}

set lms_before [::lms_latest $lms_sinks]
set lms_latest $lms_before
set lms_taken 0.0
while {$lms_latest > $lms_limit} {
  set excess [expr {$lms_latest - $lms_limit}]
  set pick ""
  set pick_delay 0.0
  set largest ""
  set largest_delay 0.0
  foreach inst [::top_downstream_pads $lms_net] {
    if {[[$inst getMaster] getName] eq $::env(GATE_LOAD_CELL)} {
      continue
    }
    set delay [::top_pad_delay $inst]
    if {$delay >= $excess && ($pick eq "" || $delay < $pick_delay)} {
      set pick $inst
      set pick_delay $delay
    }
    if {$delay > $largest_delay} {
      set largest $inst
      set largest_delay $delay
    }
  }
  if {$pick eq ""} {
    set pick $largest
    set pick_delay $largest_delay
  }
  if {$pick eq ""} {
    break
  }
  lappend ::top_touched [::top_unpad $pick]
  ::top_reroute_touched
  set lms_taken [expr {$lms_taken + $pick_delay}]
  set lms_latest [::lms_latest $lms_sinks]
}
utl::info FLW 963 [format "branch lms: latest leaf %.3f ns on extracted wires, %.3f ns of pads taken out, now %.3f ns against %.3f ns" \
  $lms_before $lms_taken $lms_latest $lms_limit]
