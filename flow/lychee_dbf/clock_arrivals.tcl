# Clock arrivals on the clk_dsp trunk and its branches, shared by the tree scripts and the reports

# Rising arrival at one pin, midway between early and late, in one scene
proc ::top_arrival {pin scene {clock {\S+}}} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    utl::error FLW 901 "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc ::top_mean_arrival {pins scene} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [::top_arrival $pin $scene]}]
  }
  expr {$total / [llength $pins]}
}

# Cells that only pass the clock on: buffers, inverters and delay cells
proc ::top_is_clock_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# Clock pins of the registers, macros and partitions below a net, through the tree's
# repeaters but not through a gate, which starts a branch of its own
proc ::top_branch_iterms {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[::top_is_clock_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![regexp {^sg13g2_(slgcp|antenna)} [[$inst getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc ::top_branch_sinks {net} {
  lmap iterm [::top_branch_iterms $net] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}
}

# The partition's own clk_dsp tree, as its timing view gives it (shortest and longest
# clock tree path), at the slew that reaches its pin
proc ::partition_tree_latency {lib slew} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first {pin("clk_dsp")} $text]
  set end [string first {pin("clk_pkt")} $text $start]
  set body [string range $text $start $end]
  set result {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind;" $body]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $body -> template values]} {
      utl::error FLW 902 "no $kind on clk_dsp in $lib"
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

# Every clk_dsp region of the block with its pins: the six gates' branches, the ungated
# taps and the partitions. Leaves of a partition count with its view's tree.
proc ::top_dsp_regions {} {
  set block [ord::get_db_block]
  set regions {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {^u_cg_(\w+)\.} $name -> region]} {
      dict set regions gate_$region [[$inst findITerm GCLK] getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {^clk_dsp_tap_(\w+)_buffer$} [$inst getName] -> region]} {
      dict set regions ungated_$region [[$inst findITerm X] getNet]
    }
  }
  return $regions
}

# Trunk report: gate arrivals, leaf windows per region and block skew in one scene
proc ::top_trunk_report {scene partition_lib} {
  set lines {}
  set low 1e9
  set high -1e9
  set gate_times {}
  foreach region {dish0 dish1 dish2 dish3 lms pack} {
    set pin [get_pins u_cg_$region.u_cell/CLK]
    set at [::top_arrival $pin $scene]
    set out [::top_arrival [get_pins u_cg_$region.u_cell/GCLK] $scene]
    dict set gate_times $region $at
    lappend lines [format "%-5s gate u_cg_%-6s clock pin %.3f ns, gate cell %.3f ns" $scene $region $at [expr {$out - $at}]]
  }
  set dish_times [lmap region {dish0 dish1 dish2 dish3} {dict get $gate_times $region}]
  lappend lines [format "%-5s dish gates spread %.3f ns" $scene \
    [expr {[tcl::mathfunc::max {*}$dish_times] - [tcl::mathfunc::min {*}$dish_times]}]]

  dict for {region net} [::top_dsp_regions] {
    set pins [::top_branch_sinks $net]
    if {![llength $pins]} {
      continue
    }
    set times {}
    set partitions 0
    foreach pin $pins {
      set at [::top_arrival $pin $scene]
      if {[string match u_dish*/clk_dsp [get_full_name $pin]]} {
        set slew [get_property $pin [expr {$scene eq "fast" ? "slew_min" : "slew_max"}]]
        lassign [::partition_tree_latency $partition_lib $slew] tree_low tree_high
        lappend lines [format "%-5s partition %s pin %.3f ns, slew %.3f ns, view tree %.3f to %.3f ns" \
          $scene [get_full_name $pin] $at $slew $tree_low $tree_high]
        lappend times [expr {$at + $tree_low}] [expr {$at + $tree_high}]
        incr partitions
      } else {
        lappend times $at
      }
    }
    set region_low [tcl::mathfunc::min {*}$times]
    set region_high [tcl::mathfunc::max {*}$times]
    set low [expr {min($low, $region_low)}]
    set high [expr {max($high, $region_high)}]
    lappend lines [format "%-5s leaves %-13s %.3f to %.3f ns, spread %.3f, %d pins%s" $scene $region \
      $region_low $region_high [expr {$region_high - $region_low}] [llength $pins] \
      [expr {$partitions ? " (partition leaves through the view)" : ""}]]
  }
  lappend lines [format "%-5s block clk_dsp leaves %.3f to %.3f ns, skew %.3f ns" $scene $low $high [expr {$high - $low}]]
  return $lines
}
