# Stitch the scan chains by location after global placement: one clock domain a chain
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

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

# The clock port behind a clock pin, through buffers, inverters and the bank clock gates
proc ::scan_clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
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
    set inputs [lmap it [$inst getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Scan flops by domain
set domain [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [::scan_clock_of [$inst findITerm CLK]]
  if {$clock ni $chain_clocks} {
    utl::error FLW 301 "[$inst getName] is clocked by '$clock', which has no chain"
  }
  dict set domain [$inst getName] $clock
  lappend flops $inst
}

# First stages of synchronizers: fed by a flop of another domain, named so, or
# cleared straight from a reset pin
set first_stages [dict create]
foreach inst $flops {
  lassign [::scan_driver [[$inst findITerm RESET_B] getNet]] kind object
  if {$kind eq "port"} {
    dict set first_stages [$inst getName] 1
  }
  lassign [::scan_driver [[$inst findITerm D] getNet]] kind object
  set foreign 0
  if {$kind eq "cell"} {
    set source [[$object getInst] getName]
    set foreign [expr {[dict exists $domain $source] && [dict get $domain $source] ne [dict get $domain [$inst getName]]}]
  }
  if {$foreign || [string match *stage1* [$inst getName]]} {
    dict set first_stages [$inst getName] 1
  }
}

# Chain order: each domain's flops cut into bands by height, one band a chain,
# then a serpentine through strips of each band, from the pin edge and back to it
proc ::scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set strip_height [expr {60 * $dbu}]
set chains {}
foreach clock [lsort -unique $chain_clocks] {
  set indexes [lsearch -all $chain_clocks $clock]
  set members {}
  foreach inst $flops {
    if {[dict get $domain [$inst getName]] eq $clock} {
      lappend members [concat [::scan_centre $inst] [list $inst]]
    }
  }
  set members [lsort -integer -index 1 $members]
  set count [llength $indexes]
  set size [expr {([llength $members] + $count - 1) / $count}]
  foreach index $indexes {
    set band [lrange $members 0 [expr {$size - 1}]]
    set members [lrange $members $size end]
    set low [lindex $band 0 1]
    set high [lindex $band end 1]
    set strips [expr {max(2, 2 * round(($high - $low) / (2.0 * $strip_height)))}]
    set pitch [expr {max(1, ($high - $low + 1) / double($strips))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set row [lmap member $band {
        expr {min($strips - 1, int(([lindex $member 1] - $low) / $pitch)) == $strip ? $member : [continue]}
      }]
      set row [lsort -integer -index 0 [expr {$strip % 2 ? "-increasing" : "-decreasing"}] $row]
      lappend order {*}[lmap member $row {lindex $member 2}]
    }

    # A chain must not end on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [dict exists $first_stages [[lindex $order $last] getName]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set tail [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $tail]]
    }
    dict set chains $index $order
  }
}

# Wiring
proc ::scan_output_net {block inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
    $iterm connect $net
  }
  return $net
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

dict for {index order} $chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 302 "scan_in\[$index\] or scan_out\[$index\] is missing"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $net
  }
  foreach inst $order {
    set iterm [$inst findITerm SCD]
    $iterm disconnect
    $iterm connect $net
    set net [::scan_output_net $block $inst]
  }

  # The RTL ties scan_out low: the last flop takes the tie's place, ahead of any port buffer
  set old [$scan_out getNet]
  lassign [::scan_driver $old] kind driver
  set port_buffer [expr {$kind eq "cell" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]}]
  if {$port_buffer} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    $scan_out disconnect
    $scan_out connect $net
  }
  ::scan_drop_ties $old
  utl::info FLW 303 "chain $index: [llength $order] flops on [lindex $chain_clocks $index], last [[lindex $order end] getName]"
}

# Port buffers at both ends of each chain, kept from later repairs. The ports had no
# loads or only a tie when the flow buffered the ports, so the stitch left flops straight
# on them.
proc ::scan_buffer_port {block master bterm} {
  set dbu [$block getDbUnitsPerMicron]
  set outer [$bterm getNet]
  set others [lmap iterm [$outer getITerms] {[$iterm getInst] getMaster}]
  if {[llength $others] == 1 && [string match sg13g2_buf* [[lindex $others 0] getName]]} {
    return
  }
  set label [string map {[ _ ] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block "${label}_buffered"]
  set buffer [odb::dbInst_create $block $master "${label}_port_buffer"]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$box xMin] - 20 * $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

set buffer_master [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
dict for {index order} $chains {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    ::scan_buffer_port $block $buffer_master [$block findBTerm $port]
  }
}

source $::env(DISH_FLOW_DIR)/port_buffers.tcl
