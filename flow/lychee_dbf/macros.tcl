# Partitions, pilot stores and beam buffers, found by master and placed by name
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set strip [expr {round($::env(STRIP_HEIGHT) * $dbu)}]
set channel [expr {round($::env(PARTITION_CHANNEL) * $dbu)}]

proc instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}
}

proc place_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
}

set partitions [instances_of $block dbf_dish]
set pilot_stores [instances_of $block RM_IHPSG13_1P_256x32_c2_bm_bist]
set beam_buffers [instances_of $block RM_IHPSG13_2P_256x32_c2_bm_bist]
if {[llength $partitions] != 4 || [llength $pilot_stores] != 2 || [llength $beam_buffers] != 2} {
  utl::error FLW 301 "expected 4 partitions, 2 pilot stores and 2 beam buffers, found\
    [llength $partitions], [llength $pilot_stores] and [llength $beam_buffers]"
}

# Partitions
# Dish d sits in column d mod 2 and row d / 2 above the strip. The orientations turn
# every partition's interface corner (north-east in R0) to the hub.
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [$partition_master getWidth]
set partition_height [$partition_master getHeight]
set orientations {R0 MY MX R180}
set south_row [expr {[$core yMin] + $strip}]
set north_row [expr {$south_row + $partition_height + $channel}]
if {$north_row + $partition_height > [$core yMax]} {
  utl::error FLW 302 "the partitions do not fit between the strip and the north edge"
}
foreach inst $partitions {
  if {![regexp {^u_dish([0-3])$} [$inst getName] -> dish]} {
    utl::error FLW 303 "partition [$inst getName] is not one of u_dish0 to u_dish3"
  }
  set x [expr {$dish % 2 ? [$core xMax] - $partition_width : [$core xMin]}]
  set y [expr {$dish / 2 ? $north_row : $south_row}]
  place_at $inst $x $y [lindex $orientations $dish]
}
set spine_west [expr {[$core xMin] + $partition_width}]
set spine_east [expr {[$core xMax] - $partition_width}]

# Pilot stores
# Unrotated in the spine's north half, pins down: beam 0's store clear above the north
# partitions' interface pins, so no bus between the hub and a partition passes it, and
# beam 1's ten rows under the north edge, so the scan pins pass beside it.
proc signal_pin_top {inst} {
  set top 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set top [expr {max($top, [[$iterm getBBox] yMax])}]
  }
  return $top
}
set pin_top [expr {max([signal_pin_top [$block findInst u_dish2]], [signal_pin_top [$block findInst u_dish3]])}]
set store_master [[lindex $pilot_stores 0] getMaster]
set store_width [$store_master getWidth]
set store_height [$store_master getHeight]
set store_x [expr {($spine_west + $spine_east - $store_width) / 2 / $site * $site}]
set pin_clearance [expr {round($::env(MACRO_HALO_Y) * $dbu) + 10 * $row}]
set store_y [list \
  [expr {($pin_top + $pin_clearance + $row - 1) / $row * $row}] \
  [expr {([$core yMax] - $store_height - 10 * $row) / $row * $row}]]
if {[lindex $store_y 0] + $store_height > [lindex $store_y 1]} {
  utl::error FLW 305 "the pilot stores do not fit above the north partitions' pins"
}
foreach inst $pilot_stores y $store_y {
  place_at $inst $store_x $y R0
}

# Beam buffers
# Side by side at the east end of the strip, against its north side with their pins
# facing south into the packer and the egress registers, beam 1 at the east edge.
# Their halos meet, so no sliver of rows is left between them.
set buffer_master [[lindex $beam_buffers 0] getMaster]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]
set buffer_gap [expr {round(2 * $::env(MACRO_HALO_X) * $dbu) / $site * $site}]
set buffer_y [expr {($south_row - $buffer_height - 2 * $row) / $row * $row}]
set x [expr {([$core xMax] - $buffer_width) / $site * $site}]
foreach inst [lreverse $beam_buffers] {
  place_at $inst $x $buffer_y R0
  set x [expr {($x - $buffer_gap - $buffer_width) / $site * $site}]
}

foreach inst [concat $partitions $pilot_stores $beam_buffers] {
  set box [$inst getBBox]
  utl::info FLW 304 [format "%s %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
