# Pad cells on the clk_dsp branches: insertion, removal and chains up to an aim

# How arrivals are brought up to date after an edit; the global-route trim replaces it
set ::top_estimate {estimate_parasitics -placement}

# One pad cell ahead of some load pins, or after a net's driver. The hold on the trunk's
# nets and cells is lifted for the edit and put back on the new net and cell.
proc ::top_pad {cell net pins location name} {
  set block [ord::get_db_block]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {$driver ne ""} {
    $driver setDoNotTouch 0
  }
  if {[llength $pins]} {
    set held_loads {}
    foreach pin $pins {
      set load [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$load ne "NULL" && [$load isDoNotTouch]} {
        $load setDoNotTouch 0
        lappend held_loads $load
      }
    }
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name $name -net_name ${name}_net
    foreach load $held_loads {
      $load setDoNotTouch 1
    }
  } else {
    insert_buffer -buffer_cell $cell -net [$net getName] -location $location -buffer_name $name -net_name ${name}_net
  }
  set added ""
  foreach inst [$block getInsts] {
    if {[string match ${name}* [$inst getName]]} {
      set added $inst
      $inst setDoNotTouch 1
      foreach iterm [$inst getITerms] {
        if {$held && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 1
          assign_ndr -ndr clk_trunk -net [[$iterm getNet] getName]
        }
      }
    }
  }
  $net setDoNotTouch $held
  if {$driver ne ""} {
    $driver setDoNotTouch 1
  }
  return $added
}

proc ::top_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# The largest pad cell that does not carry the pins past the aim, or none
proc ::top_pad_cell {short cells refused} {
  foreach {candidate delay} $cells {
    if {$candidate ni $refused && $short >= 0.04 && $delay <= $short + 0.03} {
      return $candidate
    }
  }
  return ""
}

# Take one pad cell out again. Where it alone hangs on its input net, its driver takes
# over the output net, which keeps the branch's net names; else its loads go back to the
# input net.
proc ::top_unpad {inst} {
  $inst setDoNotTouch 0
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set held [expr {[$input isDoNotTouch] || [$output isDoNotTouch]}]
  $input setDoNotTouch 0
  $output setDoNotTouch 0
  [$inst findITerm A] disconnect
  [$inst findITerm X] disconnect
  set others [llength [$input getITerms]]
  if {$others == 1 && [llength [$input getBTerms]] == 0} {
    set driver [lindex [$input getITerms] 0]
    set owner [$driver getInst]
    set owner_held [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    $driver disconnect
    $driver connect $output
    $owner setDoNotTouch $owner_held
    odb::dbNet_destroy $input
    set kept $output
  } else {
    foreach iterm [$output getITerms] {
      set load [$iterm getInst]
      set load_held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input
      $load setDoNotTouch $load_held
    }
    odb::dbNet_destroy $output
    set kept $input
  }
  odb::dbInst_destroy $inst
  $kept setDoNotTouch $held
  return $kept
}

# Pads after the last cell of a chain until the pins' mean arrival reaches the aim; a
# cell that carries them more than 0.06 ns past it is taken out and a smaller one tried
proc ::top_pad_chain {net pins pin_mode location prefix aim cells index {loads {}}} {
  set refused {}
  while {$index < 40} {
    set before [::top_mean_arrival $pins slow]
    set cell [::top_pad_cell [expr {$aim - $before}] $cells $refused]
    if {$cell eq ""} {
      break
    }
    set targets {}
    if {$pin_mode} {
      set targets [expr {[llength $loads] ? $loads : $pins}]
    }
    set inst [::top_pad $cell $net $targets $location ${prefix}_$index]
    eval $::top_estimate
    if {[::top_mean_arrival $pins slow] > $aim + 0.06} {
      $inst setDoNotTouch 0
      set net [::top_unpad $inst]
      eval $::top_estimate
      lappend refused $cell
      continue
    }
    set net [::top_output_net $inst]
    incr index
  }
  return [list $net $index]
}

# Pad cells of a chain: those ahead of a pin, nearest first, and those behind a net in order
proc ::top_upstream_pads {iterm} {
  set pads {}
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match clk_dsp_pad_* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set iterm [$driver findITerm A]
  }
}

proc ::top_downstream_pads {net} {
  set pads {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match clk_dsp_pad_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $pads
    }
    lappend pads $next
    set net [::top_output_net $next]
  }
}
