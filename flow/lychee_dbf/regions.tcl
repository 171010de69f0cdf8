# Regions that draw the top's units to their places in global placement, found by register name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set strip_top [expr {[$core yMin] + round($::env(STRIP_HEIGHT) * $dbu)}]

set boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dbf_dish" || [string match RM_IHPSG13_* $master]} {
    dict set boxes [$inst getName] [$inst getBBox]
  }
}
set spine_west [[dict get $boxes u_dish0] xMax]
set spine_east [[dict get $boxes u_dish1] xMin]
set lower_store [tcl::mathfunc::min {*}[lmap name [dict keys $boxes] {
  if {![string match u_pilot.* $name]} continue
  [dict get $boxes $name] yMin
}]]

proc is_register {inst} {
  string match sg13g2_*df* [[$inst getMaster] getName]
}

# Registers of a unit by name; the gate enables stay with their gates
proc unit_registers {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_register $inst] || [string match u_control.gate_* $name]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# The logic in front of the registers' D pins, back to other registers, ports and macros.
# Synthesis flattened the units, so their gates are found by the cones they feed.
proc input_cone {registers} {
  set cone [dict create]
  set nets {}
  foreach inst $registers {
    lappend nets [[$inst findITerm D] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK RESET}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $cone $inst] || [[$inst getMaster] isBlock] || [is_register $inst]} {
        continue
      }
      dict set cone $inst 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend nets [$input getNet]
        }
      }
    }
  }
  dict keys $cone
}

proc area_um2 {insts dbu} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  return $area
}

# Row area between two x positions within the strip, macros and their halos excluded
proc row_area_um2 {block x_min x_max y_min y_max} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y_min || [$box yMax] > $y_max} {
      continue
    }
    set overlap [expr {min([$box xMax], $x_max) - max([$box xMin], $x_min)}]
    if {$overlap > 0} {
      set area [expr {$area + $overlap * [$box dy] / double($dbu) / $dbu}]
    }
  }
  return $area
}

# A stretch of the strip from its west end, wide enough for the members at the placement density
proc west_stretch {block members strip_top} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set needed [expr {[area_um2 $members $dbu] / $::env(PLACE_DENSITY)}]
  set step [expr {round(0.48 * $dbu) * 10}]
  for {set x_max [expr {[$core xMin] + $step}]} {$x_max < [$core xMax]} {incr x_max $step} {
    if {[row_area_um2 $block [$core xMin] $x_max [$core yMin] $strip_top] >= $needed} {
      return $x_max
    }
  }
  utl::error FLW 902 "the strip has no room for [llength $members] cells of one region"
}

proc make_region {block name x_min y_min x_max y_max members} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  set area [row_area_um2 $block $x_min $x_max $y_min $y_max]
  utl::info FLW 901 [format "region %s: %d cells, %.0f um2 in %.1f x %.1f um at %.1f %.1f, %.0f%% full" \
    $name [llength $members] [area_um2 $members $dbu] [expr {($x_max - $x_min) / double($dbu)}] \
    [expr {($y_max - $y_min) / double($dbu)}] [expr {$x_min / double($dbu)}] [expr {$y_min / double($dbu)}] \
    [expr {100.0 * [area_um2 $members $dbu] / $area}]]
}

# Each region takes its registers and the logic that feeds only them
set units {
  west_control {u_ahb.* u_control.*}
  east_packer {u_packer.* u_egress.*}
  spine_hub {u_hub.* u_lms.* u_bridge.*}
}
set registers {}
set owner [dict create]
dict for {name patterns} $units {
  dict set registers $name [unit_registers $block $patterns]
  foreach inst [input_cone [dict get $registers $name]] {
    dict set owner $inst [expr {[dict exists $owner $inst] ? "" : $name}]
  }
}
set members [dict map {name patterns} $units {dict get $registers $name}]
dict for {inst name} $owner {
  if {$name ne ""} {
    dict lappend members $name $inst
  }
}

# AHB-Lite slave and control at the west end of the strip, beside the AHB pins
set x_max [west_stretch $block [dict get $members west_control] $strip_top]
make_region $block west_control [$core xMin] [$core yMin] $x_max $strip_top [dict get $members west_control]

# Packer and egress in the strip east of the spine, around the beam buffers and under their
# pins. They fill it more densely than the placement density, but leave the strip under the
# spine to the ingress registers, which other regions would push west of the spine's mouth
# and so make the east partitions' buses cross it twice.
make_region $block east_packer $spine_east [$core yMin] [$core xMax] $strip_top [dict get $members east_packer]

# Hub, LMS engine and the bridge's clk_dsp side in the spine, from the strip up to the lower
# pilot store, beside the partitions' interface corners. The bridge gathers the four
# partitions' 32-bit read buses there, so only one crosses the strip to the AHB slave.
make_region $block spine_hub $spine_west $strip_top $spine_east $lower_store [dict get $members spine_hub]
