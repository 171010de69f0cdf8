# Rows cut around the macros and out of the plain channels
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo_y [expr {round($::env(MACRO_HALO_Y) * $dbu)}]

set boxes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dbf_dish" || [string match RM_IHPSG13_1P_* $master]} {
    dict set boxes [$inst getName] [list $master [$inst getBBox]]
  }
}

cut_rows -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y)

# Rows that cross a box keep only their parts beside it
proc remove_rows_in {block x_min y_min x_max y_max} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y_min || [$box yMin] >= $y_max || [$box xMax] <= $x_min || [$box xMin] >= $x_max} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set parts {}
    if {[$box xMin] < $x_min} {
      lappend parts [$box xMin] [expr {($x_min - [$box xMin]) / $width}]
    }
    if {[$box xMax] > $x_max} {
      set start [expr {[$box xMin] + (($x_max - [$box xMin] + $width - 1) / $width) * $width}]
      lappend parts $start [expr {([$box xMax] - $start) / $width}]
    }
    odb::dbRow_destroy $row
    set index 0
    foreach {x count} $parts {
      if {$count > 0} {
        odb::dbRow_create $block ${name}_$index $site $x $y $orient HORIZONTAL $count $width
      }
      incr index
    }
  }
}

# The channels between the partitions of one column take no cells
foreach {south north} {u_dish0 u_dish2 u_dish1 u_dish3} {
  set lower [lindex [dict get $boxes $south] 1]
  set upper [lindex [dict get $boxes $north] 1]
  remove_rows_in $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]
}

# Nor do the slivers of spine beside the pilot stores, which stay routing channels
set spine_west [[lindex [dict get $boxes u_dish0] 1] xMax]
set spine_east [[lindex [dict get $boxes u_dish1] 1] xMin]
dict for {name entry} $boxes {
  lassign $entry master box
  if {$master ne "dbf_dish"} {
    remove_rows_in $block $spine_west [expr {[$box yMin] - $halo_y}] $spine_east [expr {[$box yMax] + $halo_y}]
  }
}
