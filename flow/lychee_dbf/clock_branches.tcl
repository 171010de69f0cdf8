# Branch delays: each tree below an ungated tap or the LMS and packer gates is delayed at its
# root until its leaves sit in the middle of the partitions' leaves, in the block's window
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(LEAF_WINDOW) window_low window_high

source [file join [file dirname [info script]] clock_pads.tcl]

# Gate arrivals into the aim
# The trunk's runs differ in length, so the shorter ones are padded just ahead of their
# gates, the dish gates together at the hub; the longest sets the trunk's buffer distance.
set spine_x [expr {([[[$block findInst u_dish0] getBBox] xMax] + [[[$block findInst u_dish1] getBBox] xMin]) / 2.0 / $dbu}]
set hub_y 0.0
foreach dish {0 1 2 3} {
  set hub_y [expr {$hub_y + [[[$block findInst u_cg_dish$dish.u_cell] getBBox] yMin] / 4.0 / $dbu}]
}
foreach {name regions} {dish {dish0 dish1 dish2 dish3} lms lms pack pack} {
  set pins [lmap region $regions {get_pins u_cg_$region.u_cell/CLK}]
  set gate [$block findInst u_cg_[lindex $regions 0].u_cell]
  set location [list [expr {[[$gate getBBox] xMin] / double($dbu)}] [expr {[[$gate getBBox] yMin] / double($dbu) + 3.78}]]
  set entry [$gate findITerm CLK]
  set loads {}
  if {$name eq "dish"} {
    set location [list $spine_x $hub_y]
    set entry [[$block findInst clk_dsp_trunk_hub] findITerm A]
    set loads [get_pins clk_dsp_trunk_hub/A]
  }
  lassign [::top_pad_chain [$entry getNet] $pins 1 $location clk_dsp_pad_trunk_${name} \
    $::env(TRUNK_GATE_AIM) $::env(TRUNK_PAD_CELLS) 0 $loads] net index
  utl::info FLW 913 [format "gates %s: %d pad cells, clock pin at %.3f ns (aim %.2f)" $name $index \
    [::top_mean_arrival $pins slow] $::env(TRUNK_GATE_AIM)]
}

# The partitions' leaves through their view, as the gates left them
set dish_times {}
foreach dish {0 1 2 3} {
  set pin [get_pins u_dish$dish/clk_dsp]
  set at [::top_arrival $pin slow]
  lassign [::partition_tree_latency $::env(PARTITION_SLOW_LIB) [get_property $pin slew_max]] tree_low tree_high
  lappend dish_times [expr {$at + $tree_low}] [expr {$at + $tree_high}]
}
set aim [expr {([tcl::mathfunc::min {*}$dish_times] + [tcl::mathfunc::max {*}$dish_times]) / 2}]
set aim [expr {min(max($aim, $window_low + 0.15), $window_high - 0.15)}]
utl::info FLW 920 [format "partition leaves %.3f to %.3f ns; branches aimed at %.3f ns" \
  [tcl::mathfunc::min {*}$dish_times] [tcl::mathfunc::max {*}$dish_times] $aim]

set ::top_branch_ends [dict create]
dict for {region net} [::top_dsp_regions] {
  if {[string match gate_dish* $region]} {
    continue
  }
  set sinks [::top_branch_sinks $net]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set box [$driver getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 3.78}]]
  set index 0

  # Behind the LMS and packer gates the first cell is a large buffer a fixed wire away,
  # towards the tree, so that these gates carry about the dish gates' load and delay
  if {[string match gate_* $region]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [::top_branch_iterms $net] {
      set sink_box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [$sink_box xMin]}]
      set sum_y [expr {$sum_y + [$sink_box yMin]}]
    }
    set dx [expr {$sum_x / [llength $sinks] - [$box xMin]}]
    set dy [expr {$sum_y / [llength $sinks] - [$box yMin]}]
    set reach [expr {$::env(GATE_LOAD_DISTANCE) * $dbu / max(1.0, abs($dx) + abs($dy))}]
    set location [list [expr {([$box xMin] + $dx * $reach) / $dbu}] [expr {([$box yMin] + $dy * $reach) / $dbu}]]
    set net [::top_output_net [::top_pad $::env(GATE_LOAD_CELL) $net {} $location clk_dsp_pad_${region}_$index]]
    estimate_parasitics -placement
    incr index
  }

  lassign [::top_pad_chain $net $sinks 0 $location clk_dsp_pad_${region} $aim $::env(BRANCH_PAD_CELLS) $index] net index
  dict set ::top_branch_ends $region [list $net $sinks $location $index]
  set times [lmap pin $sinks {::top_arrival $pin slow}]
  utl::info FLW 921 [format "branch %s: %d pad cells, %d leaves at %.3f to %.3f ns" $region $index \
    [llength $sinks] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Once legal, each branch is measured again and topped up where it fell short
detailed_placement
estimate_parasitics -placement
dict for {region end} $::top_branch_ends {
  lassign $end net sinks location index
  lassign [::top_pad_chain $net $sinks 0 $location clk_dsp_pad_${region} $aim $::env(BRANCH_PAD_CELLS) $index] net index
}

# The built trees are kept as they are from here on
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|clkload|clk_dsp_)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
