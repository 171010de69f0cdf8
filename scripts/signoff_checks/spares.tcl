# Spare cells of one stage database, with the nets around them, as records for spares.py
proc stop {message} {
  puts "ERROR $message"
  exit 2
}

if {![info exists ::env(CHECK_DATABASE)] || $::env(CHECK_DATABASE) eq ""} {
  stop "environment variable CHECK_DATABASE is not set"
}
set database $::env(CHECK_DATABASE)
if {![file exists $database] || [file size $database] == 0} {
  stop "missing or empty database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "no block in $database"
}
puts "DBU [$block getDbUnitsPerMicron]"

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc terminal {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]"
}

proc driver {net} {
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

# The port behind a net, through buffers, inverters, delay cells and clock gates, or "none"
proc root_port {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      return [$object getName]
    }
    if {$kind ne "cell"} {
      return none
    }
    set inst [$object getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(slgcp|lgcp)_} $master]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
      return none
    }
    set net [[$inst findITerm A] getNet]
  }
  return none
}

# Core, and the macros and partitions that a spare net must go around
set core [$block getCoreArea]
puts "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    puts "BLOCK [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}

# Standard cells that a cluster must serve, without fill, decap and tap cells, macros and partitions
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    continue
  }
  set name [$inst getName]
  lassign [centre $inst] x y
  puts "CELL $name [$master getName] [$inst getPlacementStatus] $x $y"
  incr cells
}
puts "CELLS $cells"

# Spares and the functional revision ties
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match *u_metal_revision* $name] && [string match sg13g2_tie* $master]} {
    puts "REVISION_TIE $name $master [centre $inst]"
  }
  if {![string match spare_* $name]} {
    continue
  }
  set box [$inst getBBox]
  puts "SPARE $name $master [$inst getPlacementStatus] [$inst isDoNotTouch] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "PIN $name [[$iterm getMTerm] getName] $direction -"
      continue
    }
    puts "PIN $name [[$iterm getMTerm] getName] $direction [$net getName]"
    dict set nets [$net getName] $net
  }
}

# Drivers and loads of every spare net
dict for {name net} $nets {
  foreach bterm [$net getBTerms] {
    puts "[expr {[$bterm getIoType] eq "INPUT" ? "DRIVER" : "LOAD"}] $name port:[$bterm getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      puts "DRIVER $name [terminal $iterm]"
    } elseif {[$iterm isInputSignal]} {
      puts "LOAD $name [terminal $iterm]"
    }
  }
}

# The ends of a scan path through the buffers, inverter pairs and delay cells that repair
# puts on it
proc passes {inst} {
  return [regexp {^sg13g2_(buf_\d+|inv_\d+|dlygate4sd\d_\d+)$} [[$inst getMaster] getName]]
}

proc pass_output {inst} {
  set output [$inst findITerm X]
  if {$output eq "NULL"} {
    set output [$inst findITerm Y]
  }
  return $output
}

proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    lassign [driver $net] kind object
    if {$kind eq "port"} {
      return port:[$object getName]
    }
    if {$kind ne "cell"} {
      return none
    }
    if {![passes [$object getInst]]} {
      return [terminal $object]
    }
    set net [[[$object getInst] findITerm A] getNet]
  }
  return none
}

proc scan_sinks {net} {
  set sinks {}
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
          lappend sinks port:[$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[passes [$iterm getInst]]} {
          set output [[pass_output [$iterm getInst]] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } else {
          lappend sinks [terminal $iterm]
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Ports behind the spare flops' clock and scan enable nets, and the ends of their scan paths
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach pin {CLK SCE} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {![dict exists $roots [$net getName]]} {
      dict set roots [$net getName] [root_port $net]
      puts "ROOT [$net getName] [dict get $roots [$net getName]]"
    }
  }
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    puts "SCAN_SOURCE [$inst getName] [scan_source [$scan_in getNet]]"
  }
  set output [$inst findITerm Q]
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    foreach sink [scan_sinks [$output getNet]] {
      puts "SCAN_SINK [$inst getName] $sink"
    }
  }
}
puts "DONE"
