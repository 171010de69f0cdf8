# Stitch the top's chains by location after global placement, with the partitions' chains at their heads
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set partition_clocks $::env(PARTITION_SCAN_CHAIN_CLOCKS)

set partition_chains 0
foreach mterm [[[ord::get_db] findMaster dbf_dish] getMTerms] {
  if {[string match {scan_in\[*\]} [$mterm getName]]} {
    incr partition_chains
  }
}
if {$partition_chains != [llength $partition_clocks]} {
  utl::error FLW 800 "the partition has $partition_chains chains, but [llength $partition_clocks] chain clocks are given"
}
set partition_lengths $::env(PARTITION_SCAN_LENGTHS)
if {[llength $partition_lengths] != $partition_chains} {
  utl::error FLW 804 "the partition has $partition_chains chains, but [llength $partition_lengths] chain lengths are given"
}

proc ::scan_driver {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  return {}
}

# The clock port behind a clock pin, through buffers, inverters and the regional clock gates
proc ::scan_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    lassign [::scan_driver $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "cell"} {
      return ""
    }
    set inst [$object getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan flops by clock
set domain [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [::scan_clock_of [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} {
    utl::error FLW 801 "[$inst getName] is clocked by '$clock', which has no chain"
  }
  dict set domain [$inst getName] $clock
  set box [$inst getBBox]
  dict lappend flops $clock [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# First stages of synchronizers, by name or fed from another clock's flop; no chain ends on one
proc ::first_stage {inst domain} {
  if {[string match *stage1* [$inst getName]]} {
    return 1
  }
  lassign [::scan_driver [[$inst findITerm D] getNet]] kind object
  if {$kind ne "cell"} {
    return 0
  }
  set source [[$object getInst] getName]
  expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain [$inst getName]]}
}

# Partition chains, dealt out in turn to the top's chains of their clock
set heads [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set top_chains [lsearch -all $chain_clocks $clock]
  set turn 0
  foreach dish {0 1 2 3} {
    foreach chain [lsearch -all $partition_clocks $clock] {
      dict lappend heads [lindex $top_chains [expr {$turn % [llength $top_chains]}]] [list u_dish$dish $chain]
      incr turn
    }
  }
}

# Top flops of each clock along a serpentine of 60 um strips over the die, cut into runs
# that bring every chain of the clock to the same length with its partition chains
set strip [expr {60 * $dbu}]
set chains [dict create]
set segment_length [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set members {}
  foreach member [dict get $flops $clock] {
    lassign $member x y
    set band [expr {$y / $strip}]
    lappend members [list $band [expr {$band % 2 ? -$x : $x}] [lindex $member 2]]
  }
  set members [lsort -integer -index 1 $members]
  set members [lsort -integer -index 0 $members]
  set top_chains [lsearch -all $chain_clocks $clock]

  set total [llength $members]
  foreach index $top_chains {
    set length 0
    if {[dict exists $heads $index]} {
      foreach segment [dict get $heads $index] {
        incr length [lindex $partition_lengths [lindex $segment 1]]
      }
    }
    dict set segment_length $index $length
    incr total $length
  }
  set remaining [llength $top_chains]
  foreach index $top_chains {
    set target [expr {($total + $remaining - 1) / $remaining}]
    set size [expr {max(1, $target - [dict get $segment_length $index])}]
    set order [lmap member [lrange $members 0 [expr {$size - 1}]] {lindex $member 2}]
    set members [lrange $members $size end]
    set total [expr {$total - [llength $order] - [dict get $segment_length $index]}]
    incr remaining -1
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [::first_stage [lindex $order $last] $domain]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    dict set chains $index $order
  }
  if {[llength $members] > 0} {
    utl::error FLW 805 "[llength $members] $clock flops left over after the chains of $clock"
  }
}

# A net left with nothing but tie cells goes, with them
proc ::scan_drop_ties {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# Connect an input pin to the chain's net, dropping what drove it before
proc ::scan_join {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  ::scan_drop_ties $old
}

proc ::scan_output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Wiring: scan_in, the partition chains, the top flops, scan_out
dict for {index order} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 802 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }

  set segments {}
  if {[dict exists $heads $index]} {
    set segments [dict get $heads $index]
  }
  foreach segment $segments {
    lassign $segment name chain
    set partition [$block findInst $name]
    ::scan_join [$partition findITerm "scan_in\[$chain\]"] $net
    set net [::scan_output_net $block [$partition findITerm "scan_out\[$chain\]"] "scan_${name}_$chain"]
  }
  foreach inst $order {
    ::scan_join [$inst findITerm SCD] $net
    set net [::scan_output_net $block [$inst findITerm Q] "scan_q_[$inst getName]"]
  }

  # The RTL ties scan_out low: the chain's last net takes the tie's place
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  ::scan_drop_ties $old
  set length [expr {[llength $order] + [dict get $segment_length $index]}]
  utl::info FLW 803 "chain $index on [lindex $chain_clocks $index]: [llength $segments] partition chains,\
    [llength $order] top flops, $length flops in all, last [[lindex $order end] getName]"
}
