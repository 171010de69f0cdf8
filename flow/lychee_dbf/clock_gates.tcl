# Regional clock gates where their regions start, so the trunk ends where each gated tree begins,
# with their enable registers beside them
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(20 * $dbu)}]
set site [expr {round(0.48 * $dbu)}]

# The nearest free stretch of row, since the rows beside the pilot stores are cut away
proc place_in_row {block inst x y} {
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set along [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set distance [expr {abs($along - $x) + abs([$box yMin] - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $row $along]
    }
  }
  lassign $best distance row along
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {[$box xMin] + ($along - [$box xMin]) / $site * $site}] [$box yMin]
  $inst setPlacementStatus FIRM
}

proc box_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set gates {}
set stores {}
set buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_slgcp_1" && [regexp {^u_cg_(dish[0-3]|lms|pack)\.} [$inst getName] -> region]} {
    dict set gates $region $inst
  } elseif {$master eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    lappend stores [$inst getBBox]
  } elseif {$master eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    lappend buffers [$inst getBBox]
  }
}
if {[dict size $gates] != 6} {
  utl::error FLW 702 "expected the six regional clock gates, found [dict keys $gates]"
}

# Dish gates in the spine, level with each partition's clock pin and a fixed wire inward
# from it. That wire is the gate's load and sets its delay; the four gates end up a short,
# equal way from the hub's centre.
set dish_offset [expr {round($::env(DISH_GATE_DISTANCE) * $dbu)}]
foreach dish {0 1 2 3} {
  set partition [$block findInst u_dish$dish]
  lassign [box_centre [[$partition findITerm clk_dsp] getBBox]] x y
  set inward [expr {$x < [[$block getCoreArea] xCenter] ? $dish_offset : -$dish_offset}]
  place_in_row $block [dict get $gates dish$dish] [expr {$x + $inward}] $y
}

# LMS gate under the lower pilot store, where the LMS engine sits between it and the hub
set lower [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stores] 0]
place_in_row $block [dict get $gates lms] [$lower xCenter] [expr {[$lower yMin] - 2 * $offset}]

# Packer gate between the beam buffers, under their pin edges
set west [tcl::mathfunc::min {*}[lmap box $buffers {$box xMax}]]
set east [tcl::mathfunc::max {*}[lmap box $buffers {$box xMin}]]
set pins [tcl::mathfunc::min {*}[lmap box $buffers {$box yMin}]]
place_in_row $block [dict get $gates pack] [expr {($west + $east) / 2}] [expr {$pins - 2 * $offset}]

# Each enable register one row above its gate, so the enable's wire stays short. An
# enable that is 1 from reset is held inverted in a reset flop, behind an inverter that
# goes with it, three sites away so the detailed placer's padding of one site holds.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set row [expr {round(3.78 * $dbu)}]
dict for {region inst} $gates {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [expr {[$box yMin] + $row}]
  set driver [net_driver [[$inst findITerm GATE] getNet]]
  set inward [expr {$x < [[$block getCoreArea] xCenter]}]
  if {$driver ne "" && [string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    place_in_row $block $driver $x $y
    set inverter $driver
    set driver [net_driver [[$driver findITerm A] getNet]]
    if {$driver ne ""} {
      set gap [expr {3 * $site}]
      set step [expr {$inward ? [[$inverter getMaster] getWidth] + $gap : -[[$driver getMaster] getWidth] - $gap}]
      set x [expr {[[$inverter getBBox] xMin] + $step}]
    }
  }
  if {$driver eq "" || ![string match u_control.gate_* [$driver getName]]} {
    utl::error FLW 704 "the enable of [$inst getName] does not come from a control register"
  }
  place_in_row $block $driver $x $y
}

dict for {region inst} $gates {
  set box [$inst getBBox]
  utl::info FLW 703 [format "%s at %.2f %.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
