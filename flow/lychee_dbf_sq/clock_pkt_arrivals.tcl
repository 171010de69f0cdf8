# Arrivals of the clk_pkt branches and their balance, shared by the tree, routing and the stage reports

# A partition clock pin's own tree, as its timing view gives it (shortest and longest clock
# tree path), at the slew that reaches the pin
proc ::partition_pin_tree {lib pin slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    utl::error FLW 926 "no pin $pin in $lib"
  }
  set end [string first {pin(} $text [expr {$start + 1}]]
  set body [string range $text $start $end]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $body]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $body -> template values]} {
      utl::error FLW 927 "no $kind on $pin in $lib"
    }
    set at [string first "lu_table_template($template)" $text]
    regexp -start $at {index_1\("([^"]+)"\)} $text -> index
    set slews [split $index ,]
    set delays [split $values ,]
    set value [lindex $delays end]
    for {set i 1} {$i < [llength $slews]} {incr i} {
      if {$slew <= [lindex $slews $i]} {
        set s0 [lindex $slews [expr {$i - 1}]]
        set s1 [lindex $slews $i]
        set d0 [lindex $delays [expr {$i - 1}]]
        set d1 [lindex $delays $i]
        set value [expr {$d0 + ($d1 - $d0) * (max($slew, $s0) - $s0) / ($s1 - $s0)}]
        break
      }
    }
    lappend result $value
  }
  return $result
}

# Mean arrival of the partitions' own clk_pkt leaves, each partition counted at the middle of
# its view's tree
proc ::pkt_partition_leaves {scene lib} {
  set total 0.0
  foreach dish {0 1 2 3} {
    set pin [get_pins u_dish$dish/clk_pkt]
    set slew [get_property $pin [expr {$scene eq "fast" ? "slew_min" : "slew_max"}]]
    lassign [::partition_pin_tree $lib clk_pkt $slew] low high
    set total [expr {$total + [::top_arrival $pin $scene] + ($low + $high) / 2}]
  }
  expr {$total / 4}
}

# The clk_pkt root's figures in one scene: partition pins, their leaves through the view,
# and the top's own sinks below the register tap
proc ::pkt_report {scene lib} {
  set block [ord::get_db_block]
  set lines {}
  foreach dish {0 1 2 3} {
    set pin [get_pins u_dish$dish/clk_pkt]
    set slew [get_property $pin [expr {$scene eq "fast" ? "slew_min" : "slew_max"}]]
    lassign [::partition_pin_tree $lib clk_pkt $slew] low high
    lappend lines [format "%-5s clk_pkt partition u_dish%d pin %.3f ns, slew %.3f ns, view tree %.3f to %.3f ns" \
      $scene $dish [::top_arrival $pin $scene] $slew $low $high]
  }
  set sinks [::top_branch_sinks [[[$block findInst clk_pkt_tap_buffer] findITerm X] getNet]]
  set times [lmap pin $sinks {::top_arrival $pin $scene}]
  lappend lines [format "%-5s clk_pkt partitions' mean leaf %.3f ns, top sinks %.3f to %.3f ns, mean %.3f, %d pins" \
    $scene [::pkt_partition_leaves $scene $lib] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [::top_mean_arrival $sinks $scene] [llength $sinks]]
  return $lines
}

# A chain of pad cells on the early branch, up to the aim, named after the stage that adds it
proc ::pkt_balance {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap [$block findInst clk_pkt_tap_buffer]
  set hub [$block findInst clk_pkt_hub]
  set sinks [::top_branch_sinks [[$tap findITerm X] getNet]]
  set pins [lmap dish {0 1 2 3} {get_pins u_dish$dish/clk_pkt}]
  set aim [::pkt_partition_leaves slow $::env(PARTITION_SLOW_LIB)]
  set registers [::top_mean_arrival $sinks slow]
  set added 0
  if {$registers < $aim - 0.06} {
    set net [[$tap findITerm X] getNet]
    set next $tap
    while {$next ne ""} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match clk_pkt_pad_registers_* [[$iterm getInst] getName]]} {
          set next [$iterm getInst]
          set net [::top_output_net $next]
        }
      }
    }
    set box [$tap getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) + 3.78}]]
    lassign [::top_pad_chain $net $sinks 0 $location clk_pkt_pad_registers_$prefix $aim $::env(BRANCH_PAD_CELLS) 0] net added
  } elseif {$registers > $aim + 0.06} {
    set box [$hub getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu) - 3.78}]]
    set target [expr {[::top_mean_arrival $pins slow] + $registers - $aim}]
    lassign [::top_pad_chain [[$hub findITerm A] getNet] $pins 1 $location clk_pkt_pad_partitions_$prefix $target \
      $::env(BRANCH_PAD_CELLS) 0 [get_pins clk_pkt_hub/A]] net added
  }
  foreach inst [$block getInsts] {
    if {[string match clk_pkt_pad_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  utl::info FLW 928 [format "clk_pkt: partitions' mean leaf %.3f ns, top registers %.3f ns before and %.3f ns after %d pad cells" \
    [::pkt_partition_leaves slow $::env(PARTITION_SLOW_LIB)] $registers [::top_mean_arrival $sinks slow] $added]
}
