# Spare-cell clusters on a staggered lattice over the rows, placed after global placement
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cluster contents, in three rows of about equal width
set spare_rows {
  {flop sg13g2_sdfrbpq_1 tiehi sg13g2_tiehi tielo sg13g2_tielo}
  {mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 xnor2 sg13g2_xnor2_1 buf sg13g2_buf_4 inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1}
  {nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1 nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1 and2 sg13g2_and2_1
   or2 sg13g2_or2_1 a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 diode_0 sg13g2_antennanp diode_1 sg13g2_antennanp}
}

# Tile of one cluster, with two sites between neighbours for the detailed placer's padding
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * $site_width}]
set tile_width 0
set tile_area 0
foreach row $spare_rows {
  set width 0
  foreach {name cell} $row {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      utl::error FLW 971 "spare cell $cell is not in the library"
    }
    incr width [expr {[$master getWidth] + $gap}]
    set tile_area [expr {$tile_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
  set tile_width [expr {max($tile_width, $width)}]
}
set tile_height [expr {[llength $spare_rows] * $row_height}]
set ::spare_tile [list $tile_width $tile_height $row_height $site_width [[$block getCoreArea] xMin] $dbu]

# Free row space: the rows' stretches at each height
set ::spare_free [dict create]
set orients [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare_free [$box yMin] [list [$box xMin] [$box xMax]]
  dict set orients [$box yMin] [$row getOrient]
}
set heights [lsort -integer [dict keys $::spare_free]]
set row_boxes [lmap row [$block getRows] {$row getBBox}]
set x_min [tcl::mathfunc::min {*}[lmap box $row_boxes {$box xMin}]]
set x_max [tcl::mathfunc::max {*}[lmap box $row_boxes {$box xMax}]]
set y_min [tcl::mathfunc::min {*}[lmap box $row_boxes {$box yMin}]]
set y_max [tcl::mathfunc::max {*}[lmap box $row_boxes {$box yMax}]]

# Points every 20 um along each row, on which the reach is judged
set samples {}
set step [expr {20 * $dbu}]
foreach y $heights {
  foreach stretch [dict get $::spare_free $y] {
    lassign $stretch low high
    for {set x [expr {$low + $step / 2}]} {$x < $high} {incr x $step} {
      lappend samples [list $x [expr {$y + $row_height / 2}]]
    }
  }
}

# A tile at the nearest place where all its rows lie in free row space, which it then
# takes; returns the tile's lower left corner
proc ::spare_place {x y} {
  lassign $::spare_tile width height row_height site_width origin dbu
  set best {}
  foreach base [lsort -integer [dict keys $::spare_free]] {
    set intervals [dict get $::spare_free $base]
    for {set level [expr {$base + $row_height}]} {$level < $base + $height} {incr level $row_height} {
      set common {}
      if {[dict exists $::spare_free $level]} {
        foreach a $intervals {
          foreach b [dict get $::spare_free $level] {
            set low [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} {
              lappend common [list $low $high]
            }
          }
        }
      }
      set intervals $common
    }
    foreach interval $intervals {
      lassign $interval low high
      set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
      set left [expr {$origin + (($left - $origin) / $site_width) * $site_width}]
      if {$left < $low} {
        incr left $site_width
      }
      if {$left + $width > $high} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + abs($base + $height / 2 - $y)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $left $base]
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 973 [format "no free row space for a spare cluster near %.1f %.1f um" \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  lassign $best cost left base

  for {set level $base} {$level < $base + $height} {incr level $row_height} {
    set kept {}
    foreach stretch [dict get $::spare_free $level] {
      lassign $stretch low high
      if {$low < $left} {
        lappend kept [list $low [expr {min($high, $left)}]]
      }
      if {$high > $left + $width} {
        lappend kept [list [expr {max($low, $left + $width)}] $high]
      }
    }
    dict set ::spare_free $level $kept
  }
  return [list $left $base]
}

proc ::spare_reaches {samples point distance} {
  lassign $point x y
  foreach sample $samples {
    if {abs([lindex $sample 0] - $x) + abs([lindex $sample 1] - $y) <= $distance} {
      return 1
    }
  }
  return 0
}

proc ::spare_uncovered {samples places distance} {
  lassign $::spare_tile width height
  set left {}
  foreach sample $samples {
    lassign $sample x y
    set covered 0
    foreach place $places {
      if {abs([lindex $place 0] + $width / 2 - $x) + abs([lindex $place 1] + $height / 2 - $y) <= $distance} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend left $sample
    }
  }
  return $left
}

# Staggered lattice: rows of points on the lowest and highest rows and evenly between,
# each row shifted by half a pitch against the last. Points reach every spot between them
# when half the pitch plus the row spacing is at most twice the reach.
set lattice_reach [expr {round($::env(SPARE_LATTICE_REACH) * $dbu)}]
set width [expr {$x_max - $x_min}]
set height [expr {$y_max - $y_min}]
set lattice_rows [expr {int(ceil($height / double($lattice_reach))) + 1}]
set row_pitch [expr {$height / double($lattice_rows - 1)}]
set columns [expr {int(ceil($width / (2.0 * (2 * $lattice_reach - $row_pitch))))}]
set column_pitch [expr {$width / double($columns)}]
set points {}
for {set row 0} {$row < $lattice_rows} {incr row} {
  set y [expr {round($y_min + $row * $row_pitch)}]
  set shift [expr {$row % 2 ? 0.5 : 0.0}]
  for {set column 0} {$column + $shift <= $columns} {incr column} {
    lappend points [list [expr {round($x_min + ($column + $shift) * $column_pitch)}] $y]
  }
}
utl::info FLW 972 [format "spare lattice: %d rows %.1f um apart, points %.1f um apart in a row, %d points" \
  $lattice_rows [expr {$row_pitch / $dbu}] [expr {$column_pitch / $dbu}] [llength $points]]

# Points that reach no row go, the others move to the nearest free row space, off the
# macros and partitions. A cluster is added where a row is then out of reach.
set places {}
foreach point $points {
  if {[::spare_reaches $samples $point $lattice_reach]} {
    lappend places [::spare_place {*}$point]
  }
}
set from_lattice [llength $places]
while {[llength [set missed [::spare_uncovered $samples $places $lattice_reach]]]} {
  if {[llength $places] - $from_lattice >= 100} {
    utl::error FLW 974 "[llength $missed] row points still out of reach after 100 added clusters"
  }
  lappend places [::spare_place {*}[lindex $missed 0]]
}

# Numbered by rows from the south-west
set places [lsort -integer -index 1 [lsort -integer -index 0 $places]]

# Functional flops, with their clock and scan-enable nets before the tree
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
if {![llength $flops]} {
  utl::error FLW 975 "no scan flop to take a clock from"
}

# Clusters
set clocks [dict create]
set worst_flop 0
for {set cluster 0} {$cluster < [llength $places]} {incr cluster} {
  lassign [lindex $places $cluster] left base
  set centre_x [expr {$left + $tile_width / 2}]
  set centre_y [expr {$base + $tile_height / 2}]

  set nearest {}
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 0] - $centre_x) + abs([lindex $flop 1] - $centre_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $flop 2]]
    }
  }
  lassign $nearest distance neighbour
  set worst_flop [expr {max($worst_flop, $distance)}]
  set clock_net [[$neighbour findITerm CLK] getNet]
  set enable_net [[$neighbour findITerm SCE] getNet]
  if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    utl::error FLW 976 "[$neighbour getName] has no clock or scan-enable net"
  }
  dict incr clocks [$clock_net getName]

  set high [odb::dbNet_create $block spare_${cluster}_high]
  set low [odb::dbNet_create $block spare_${cluster}_low]

  set level $base
  foreach row $spare_rows {
    set orient [dict get $orients $level]
    set x $left
    foreach {name cell} $row {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
      $inst setOrient $orient
      $inst setLocation $x $level
      $inst setPlacementStatus PLACED
      incr x [expr {[$master getWidth] + $gap}]
      switch -glob $name {
        flop {
          [$inst findITerm D] connect $low
          [$inst findITerm RESET_B] connect $high
          [$inst findITerm SCE] connect $enable_net
          [$inst findITerm CLK] connect $clock_net
        }
        tiehi {
          [$inst findITerm L_HI] connect $high
        }
        tielo {
          [$inst findITerm L_LO] connect $low
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $low
            }
          }
        }
      }
      if {$name ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
    incr level $row_height
  }

  # Kept from repair, which would buffer the low tie's thirty loads
  $high setDoNotTouch 1
  $low setDoNotTouch 1
}
global_connect

# Reach of the clusters from every row
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set worst 0
foreach sample $samples {
  lassign $sample x y
  set nearest [tcl::mathfunc::min {*}[lmap place $places {
    expr {abs([lindex $place 0] + $tile_width / 2 - $x) + abs([lindex $place 1] + $tile_height / 2 - $y)}
  }]]
  set worst [expr {max($worst, $nearest)}]
}
if {$worst > $reach} {
  utl::error FLW 977 [format "a row lies %.1f um from its nearest spare cluster" [expr {$worst / double($dbu)}]]
}
utl::info FLW 978 [format "%d spare clusters (%d from the lattice, %d added), %.1f um2 each, %.0f um2 in all;\
  every row within %.1f um, each spare flop within %.1f um of the flop whose clock it takes" \
  [llength $places] $from_lattice [expr {[llength $places] - $from_lattice}] $tile_area [expr {$tile_area * [llength $places]}] \
  [expr {$worst / double($dbu)}] [expr {$worst_flop / double($dbu)}]]
dict for {net count} $clocks {
  utl::info FLW 979 "spare flops on clock net $net: $count"
}

# REVISION register's metal field: each bit's tie cell kept as it is, and a spare tie of
# the other value beside it, so that a metal-only change moves the bit's net across.
# The ties must carry dont_touch from before the floorplan's tie repair, which otherwise
# replaces every tie cell under a new name.
if {[info exists ::env(SPARE_REVISION_BITS)] && $::env(SPARE_REVISION_BITS) ne ""} {
  set bits $::env(SPARE_REVISION_BITS)
  set ties {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match *u_metal_revision*u_tie $name] && [[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != $bits} {
    utl::error FLW 980 "[llength $ties] REVISION tie cells (*u_metal_revision*u_tie) found, not $bits;\
      a tie without dont_touch is renamed by the floorplan's tie repair"
  }

  # The bit index is the number in the names that runs through every bit
  set expected {}
  for {set bit 0} {$bit < $bits} {incr bit} {
    lappend expected $bit
  }
  set numbers [lmap inst $ties {regexp -all -inline {\d+} [$inst getName]}]
  set position ""
  for {set candidate [expr {[llength [lindex $numbers 0]] - 1}]} {$candidate >= 0} {incr candidate -1} {
    if {[lsort -integer [lmap found $numbers {lindex $found $candidate}]] eq $expected} {
      set position $candidate
      break
    }
  }
  if {$position eq ""} {
    utl::error FLW 981 "no bit index from 0 to [expr {$bits - 1}] in the REVISION tie names"
  }

  foreach inst $ties found $numbers {
    set bit [lindex $found $position]
    set tied_high [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi"}]
    set other [expr {$tied_high ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    $inst setDoNotTouch 1
    set net [[$inst findITerm [expr {$tied_high ? "L_HI" : "L_LO"}]] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
    set spare [odb::dbInst_create $block [$db findMaster $other] spare_revision_$bit]
    set box [$inst getBBox]
    $spare setOrient [$inst getOrient]
    $spare setLocation [expr {[$box xMax] + $gap}] [$box yMin]
    $spare setPlacementStatus PLACED
    $spare setDoNotTouch 1
    utl::info FLW 982 "REVISION bit $bit: [$inst getName] ([[$inst getMaster] getName]) with spare_revision_$bit ($other) beside it"
  }
  global_connect
}
