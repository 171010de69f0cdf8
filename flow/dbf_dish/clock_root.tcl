# Buffers at each clock's root, until the registers at the partition's ports are clocked
# at their aim at the slow corner. The tree builder balances but cannot aim at an
# insertion delay, and the chain is common to every leaf, so skew stays.
source $::env(DISH_FLOW_DIR)/clock_sinks.tcl
set cell $::env(DISH_ROOT_CELL)

# Clock pins of the registers that take one of the inputs or drive one of the outputs
proc ::port_register_pins {clock inputs outputs} {
  set pins {}
  foreach end [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
    lappend pins {*}[get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
  }
  foreach start [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
    lappend pins $start
  }
  set pins [lsort -unique [lmap pin $pins {
    expr {[string match */CLK [get_full_name $pin]] ? [get_full_name $pin] : [continue]}
  }]]
  if {[llength $pins] < 100} {
    utl::error FLW 605 "only [llength $pins] $clock port registers found"
  }
  return $pins
}

proc ::port_arrival {clock pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 $pin]
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      utl::error FLW 607 "no $clock arrival at $pin"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  return [expr {$total / [llength $pins]}]
}

proc ::aim_root {clock place location pins aim cell trim_cells max_cells} {

  estimate_parasitics -placement
  set now [::port_arrival $clock $pins]
  utl::info FLW 601 [format "%s port registers before the root delay: mean %.3f ns over %d pins" $clock $now [llength $pins]]

  # Whole buffers while the next one brings the port registers nearer the aim
  set step 0.1
  set chain {}
  while {$now + $step / 2 <= $aim} {
    if {[llength $chain] >= $max_cells} {
      utl::error FLW 602 "$clock port registers still short of their aim after [llength $chain] root buffers"
    }
    lappend chain [insert_buffer -buffer_cell $cell {*}$place -location $location \
      -buffer_name ${clock}_root_delay -net_name ${clock}_root_net]
    estimate_parasitics -placement
    set before $now
    set now [::port_arrival $clock $pins]
    set step [expr {max(0.02, $now - $before)}]
  }

  # Then the remainder, by giving chain buffers another size one at a time, each kept only
  # where it brings the port registers nearer the aim. A resized buffer also changes its
  # driver's load, so every trial is measured.
  set error [expr {abs($aim - $now)}]
  set resized 0
  foreach buffer $chain {
    if {$error < 0.005} {
      break
    }
    set keep $cell
    foreach master $trim_cells {
      replace_cell $buffer $master
      estimate_parasitics -placement
      set trial [expr {abs($aim - [::port_arrival $clock $pins])}]
      if {$trial < $error - 0.001} {
        set keep $master
        set error $trial
      }
    }
    replace_cell $buffer $keep
    if {$keep ne $cell} {
      incr resized
    }
  }
  estimate_parasitics -placement
  set now [::port_arrival $clock $pins]
  lassign [::dish_clock_spread [::dish_clock_arrivals $clock slow]] low high mean
  utl::info FLW 603 [format "%s after %d root buffers, %d of them resized: port registers %.3f ns, aim %.3f; tree %.3f to %.3f ns, mean %.3f" \
    $clock [llength $chain] $resized $now $aim $low $high $mean]
  if {abs($now - $aim) > 0.05} {
    utl::error FLW 610 [format "%s port registers end %.3f ns from their aim" $clock [expr {$now - $aim}]]
  }
  return [list $low $high]
}

# A branch of its own from the clock pin to the given clock pins. Leaf buffers of the tree
# that are left driving nothing go. Returns the branch's input pin, ahead of which its delay
# goes.
proc ::location_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc ::port_branch {clock pins cell} {
  set block [ord::get_db_block]
  set old_drivers [dict create]
  foreach pin $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"] {
      dict set old_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }

  # One net from a buffer on the clock pin to every port register, then the tree builder's
  # own balanced subtree on that net alone; the rest of the tree stays as it is
  set top [insert_buffer -buffer_cell $cell -load_pins $pins -load_pins_on_diff_nets \
    -buffer_name ${clock}_port_branch_top -net_name ${clock}_port_branch_root]
  set top_inst [$block findInst [get_full_name $top]]
  set input [$top_inst findITerm A]
  $input disconnect
  $input connect [[$block findBTerm $clock] getNet]
  set branch [[$top_inst findITerm X] getNet]
  clock_tree_synthesis -clk_nets [list [$branch getName]] -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew $::env(DISH_BRANCH_SKEW) -max_slew $::env(CTS_LEAF_SLEW)
  set_propagated_clock [all_clocks]

  # The subtree's root can come out with more loads than the library's fanout limit: one
  # more level of buffers, each on a like share of the loads from west to east
  set loads [get_pins -of_objects [get_nets [$branch getName]] -filter "direction == input"]
  if {[llength $loads] > $::env(CTS_CLUSTER_SIZE)} {
    set placed [lsort -real -index 1 [lmap pin $loads {
      list [get_full_name $pin] [lindex [::location_of [$block findInst [get_full_name [get_cells -of_objects $pin]]]] 0]
    }]]
    set groups [expr {int(ceil([llength $placed] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set start 0} {$start < [llength $placed]} {incr start $size} {
      insert_buffer -buffer_cell $cell -load_pins [lmap entry [lrange $placed $start [expr {$start + $size - 1}]] {lindex $entry 0}] \
        -buffer_name ${clock}_port_branch_split -net_name ${clock}_port_branch_split_net
    }
  }

  set idle {}
  foreach name [dict keys $old_drivers] {
    set loads_left [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]] -filter "direction == input"]
    if {[llength $loads_left] == 0} {
      lappend idle $name
    }
  }
  if {[llength $idle]} {
    remove_buffers $idle
  }
  utl::info FLW 611 [format "%s port branch to %d clock pins, %d leaf buffers of the tree removed" \
    $clock [llength $pins] [llength $idle]]
  return "[get_full_name $top]/A"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm clk_dsp] getBBox]
set location [list [expr {[$pin_box xMin] / double($dbu) - 10.0}] [expr {[$pin_box yMin] / double($dbu)}]]
set pins [::port_register_pins clk_dsp {time_* cfg_* wt_* ctl_*} {sum_* tap_* cfg_* ctl_*}]
lassign [::aim_root clk_dsp [list -net [[[$block findBTerm clk_dsp] getNet] getName]] $location $pins $::env(DISH_DSP_PORT_AIM) \
  $cell $::env(DISH_ROOT_TRIM_CELLS) $::env(DISH_ROOT_MAX_CELLS)] low high
lassign $::env(DISH_DSP_TREE_WINDOW) window_low window_high
if {$low < $window_low || $high > $window_high} {
  utl::error FLW 604 [format "clk_dsp tree %.3f to %.3f ns left its window %.2f to %.2f ns at the slow corner" \
    $low $high $window_low $window_high]
}

# The packet clock's port registers leave the balanced tree, whose gated branches made it
# later than release 1.2's (Specification, section Bank gates)
set pins [::port_register_pins clk_pkt {in_*} {in_*}]
set branch [::port_branch clk_pkt $pins $::env(DISH_BRANCH_CELL)]
estimate_parasitics -placement
set location [::location_of [$block findInst [file dirname $branch]]]
::aim_root clk_pkt [list -load_pins [list $branch]] $location $pins $::env(DISH_PKT_PORT_AIM) $cell \
  $::env(DISH_ROOT_TRIM_CELLS) $::env(DISH_ROOT_MAX_CELLS)
