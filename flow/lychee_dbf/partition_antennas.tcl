# Antenna diodes for the partitions' side of every net across their edges. Their abstract
# tells the top's antenna check nothing of the gates inside, so each partition input gets
# a diode beside its pin, and each top cell input that a partition output drives gets one
# beside that cell.
# A net that has a diode already keeps it, so the script also serves after routing, for the
# nets that routed repairs have cut in front of a partition pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster $::env(PARTITION_ANTENNA_CELL)]
set count 0
set ::antenna_touched {}

proc ::antenna_has_diode {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::env(PARTITION_ANTENNA_CELL)} {
      return 1
    }
  }
  return 0
}

proc ::antenna_place {block diode name net x y} {
  while {[$block findInst $name] ne "NULL"} {
    append name _1
  }
  set inst [odb::dbInst_create $block $diode $name]
  lappend ::antenna_touched $net
  $inst setLocation [expr {$x - [$diode getWidth] / 2}] [expr {$y - [$diode getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "dbf_dish"} {
    continue
  }
  set box [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[::antenna_has_diode $net]} {
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set x [expr {$x >= [$box xMax] ? $x + [$diode getWidth] : ($x <= [$box xMin] ? $x - [$diode getWidth] : $x)}]
      ::antenna_place $block $diode antenna_[$partition getName]_$count $net $x $y
      incr count
    } elseif {[$iterm isOutputSignal] && ![::antenna_has_diode $net]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock] ||
            [[$inst getMaster] getName] eq $::env(PARTITION_ANTENNA_CELL)} {
          continue
        }
        set cell [$inst getBBox]
        ::antenna_place $block $diode antenna_[$partition getName]_$count $net [$cell xMax] [expr {([$cell yMin] + [$cell yMax]) / 2}]
        incr count
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 930 "$count antenna diodes at the partitions' pins and the cells they drive"
