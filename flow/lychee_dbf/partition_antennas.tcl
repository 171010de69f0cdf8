# Antenna diodes for the partitions' side of every net across their edges. Their abstract
# tells the top's antenna check nothing of the gates inside, so each partition input pin
# gets a diode of its own beside it, and each top cell input that a partition output
# drives gets one beside that cell.
# A broadcast net reaches up to four partition pins, and sign-off judges each pin by the
# wire below its own first junction with a diode: one diode for the whole net left the
# other pins bare. Each diode is named after the pin it serves, and a pin whose diode is
# still on its net keeps it, so the script also serves after routing, for the nets that
# routed repairs have cut in front of a partition pin. (The placer spreads the diodes of a
# crowded pin edge up to about 25 um, so distance can't tell whose a diode is.)
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(PARTITION_ANTENNA_CELL)]
set count 0
set ::antenna_touched {}

proc ::antenna_is_diode {inst} {
  expr {[[$inst getMaster] getName] eq $::env(PARTITION_ANTENNA_CELL)}
}

# The diode that serves a pin, by name
proc ::antenna_name {iterm} {
  regsub -all {[^A-Za-z0-9]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ name
  return antenna_$name
}

proc ::antenna_has_diode {block iterm} {
  set inst [$block findInst [::antenna_name $iterm]]
  expr {$inst ne "NULL" && [[$inst findITerm A] getNet] eq [$iterm getNet]}
}

proc ::antenna_place {block diode name net x y} {
  while {[$block findInst $name] ne "NULL"} {
    append name _1
  }
  set inst [odb::dbInst_create $block $diode $name]
  if {$net ni $::antenna_touched} {
    lappend ::antenna_touched $net
  }
  $inst setLocation [expr {$x - [$diode getWidth] / 2}] [expr {$y - [$diode getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  return $inst
}

# The point just outside a partition pin, or beside a cell's input
proc ::antenna_point {iterm} {
  set inst [$iterm getInst]
  set diode_width [[[ord::get_db] findMaster $::env(PARTITION_ANTENNA_CELL)] getWidth]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$x >= [$box xMax]} {
      set x [expr {$x + $diode_width}]
    } elseif {$x <= [$box xMin]} {
      set x [expr {$x - $diode_width}]
    }
    return [list $x $y]
  }
  set cell [$inst getBBox]
  list [$cell xMax] [expr {([$cell yMin] + [$cell yMax]) / 2}]
}

# A diode beside the pin unless it has its own already; returns 1 for a new one
proc ::antenna_protect {block iterm {force 0}} {
  set net [$iterm getNet]
  lassign [::antenna_point $iterm] x y
  set name [::antenna_name $iterm]
  if {$force} {
    append name _extra
  } elseif {[::antenna_has_diode $block $iterm]} {
    return 0
  }
  set diode [[ord::get_db] findMaster $::env(PARTITION_ANTENNA_CELL)]
  ::antenna_place $block $diode $name $net $x $y
  return 1
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "dbf_dish"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      incr count [::antenna_protect $block $iterm]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] || [::antenna_is_diode $inst]} {
          continue
        }
        incr count [::antenna_protect $block $load]
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 930 "$count antenna diodes at the partitions' pins and the cells they drive"
