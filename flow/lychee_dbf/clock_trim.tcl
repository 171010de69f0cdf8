# At global route: each clk_dsp branch timed on its routes and trimmed back to the middle
# of the partitions' leaves, since placement estimates read the branches up to 0.5 ns early
source [file join [file dirname [info script]] clock_arrivals.tcl]
source [file join [file dirname [info script]] clock_pads.tcl]
set block [ord::get_db_block]
lassign $::env(LEAF_WINDOW) window_low window_high

proc ::top_reroute {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
set ::top_estimate ::top_reroute
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing

set dish_times {}
foreach dish {0 1 2 3} {
  set pin [get_pins u_dish$dish/clk_dsp]
  lassign [::partition_tree_latency $::env(PARTITION_SLOW_LIB) [get_property $pin slew_max]] tree_low tree_high
  set at [::top_arrival $pin slow]
  lappend dish_times [expr {$at + $tree_low}] [expr {$at + $tree_high}]
}
set aim [expr {([tcl::mathfunc::min {*}$dish_times] + [tcl::mathfunc::max {*}$dish_times]) / 2}]
set aim [expr {min(max($aim, $window_low + 0.15), $window_high - 0.15)}]
utl::info FLW 940 [format "partition leaves %.3f to %.3f ns on global routes; branches aimed at %.3f ns" \
  [tcl::mathfunc::min {*}$dish_times] [tcl::mathfunc::max {*}$dish_times] $aim]

# Delays of the pad cells, largest first
set delays [dict create]
foreach {cell delay} $::env(BRANCH_PAD_CELLS) {
  dict set delays $cell $delay
}

dict for {region net} [::top_dsp_regions] {
  if {[string match gate_dish* $region]} {
    continue
  }
  set sinks [::top_branch_sinks $net]
  set pads {}
  foreach inst [::top_downstream_pads $net] {
    if {[dict exists $delays [[$inst getMaster] getName]]} {
      lappend pads $inst
    }
  }
  set before [::top_mean_arrival $sinks slow]

  # Late: the largest pads that fit the excess come out
  set removed 0
  while {1} {
    set late [expr {[::top_mean_arrival $sinks slow] - $aim}]
    set best ""
    foreach inst $pads {
      set delay [dict get $delays [[$inst getMaster] getName]]
      if {$delay <= $late + 0.03 && ($best eq "" || $delay > [dict get $delays [[$best getMaster] getName]])} {
        set best $inst
      }
    }
    if {$late < 0.06 || $best eq ""} {
      break
    }
    set pads [lsearch -all -inline -not -exact $pads $best]
    ::top_unpad $best
    ::top_reroute
    incr removed
  }

  # Early: pads after the branch's last cell
  set added 0
  if {[::top_mean_arrival $sinks slow] < $aim - 0.06} {
    set last $net
    foreach inst $pads {
      set last [::top_output_net $inst]
    }
    set box [[lindex [concat $pads [list [[lindex [$net getITerms] 0] getInst]]] 0] getBBox]
    set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    lassign [::top_pad_chain $last $sinks 0 $location clk_dsp_pad_${region}_trim $aim $::env(BRANCH_PAD_CELLS) 0] last added
  }
  set times [lmap pin $sinks {::top_arrival $pin slow}]
  utl::info FLW 941 [format "branch %s: %.3f ns before, %d pad cells out, %d in, leaves at %.3f to %.3f ns" $region \
    $before $removed $added [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
