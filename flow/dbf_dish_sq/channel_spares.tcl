# Spare clusters of their own in every channel between two stacked macros
# Metal1 to Metal4 are blocked over a macro, so a cell in such a channel reaches the grid's
# clusters only through the channel's mouth. Each channel gets clusters inside it, at most
# DISH_CHANNEL_SPARE_PITCH um apart along its depth, and more until every row point of the
# channel has one within SPARE_LATTICE_REACH um inside the channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::spare_tile tile_width tile_height

# Channels: the gap between two macros that overlap across, with no macro between them
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set channels {}
foreach lower $macros {
  foreach upper $macros {
    set left [expr {max([$lower xMin], [$upper xMin])}]
    set right [expr {min([$lower xMax], [$upper xMax])}]
    set bottom [$lower yMax]
    set top [$upper yMin]
    if {$right <= $left || $top <= $bottom} {
      continue
    }
    set between 0
    foreach other $macros {
      if {[$other xMax] > $left && [$other xMin] < $right && [$other yMax] > $bottom && [$other yMin] < $top} {
        set between 1
      }
    }
    if {!$between} {
      lappend channels [list $left $bottom $right $top]
    }
  }
}

# Cluster centres by cluster number
proc ::channel_cluster_centres {block} {
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $boxes $number]} {
      lassign [dict get $boxes $number] x0 y0 x1 y1
      dict set boxes $number [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $number [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set centres [dict create]
  dict for {number box} $boxes {
    lassign $box x0 y0 x1 y1
    dict set centres $number [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  }
  return $centres
}

proc ::channel_inside {channel point} {
  lassign $channel left bottom right top
  lassign $point x y
  return [expr {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top}]
}

# Row orientation by height
set ::channel_orients [dict create]
foreach row [$block getRows] {
  dict set ::channel_orients [[$row getBBox] yMin] [$row getOrient]
}

# A new cluster laid out as cluster 0, with nets of its own in place of cluster 0's nets,
# and the clock and scan enable of the nearest functional flop
set ::channel_template [lmap inst [$block getInsts] {expr {[string match spare_0_* [$inst getName]] ? $inst : [continue]}}]
if {![llength $::channel_template]} {
  utl::error FLW 990 "no spare cluster 0 to copy"
}
set ::channel_template_left [tcl::mathfunc::min {*}[lmap inst $::channel_template {[$inst getBBox] xMin}]]
set ::channel_template_base [tcl::mathfunc::min {*}[lmap inst $::channel_template {[$inst getBBox] yMin}]]
set ::channel_flops [lmap inst [$block getInsts] {
  expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
}]

proc ::channel_new_cluster {number left base} {
  set block [ord::get_db_block]
  lassign $::spare_tile tile_width tile_height
  set centre_x [expr {$left + $tile_width / 2}]
  set centre_y [expr {$base + $tile_height / 2}]
  set nearest {}
  foreach flop $::channel_flops {
    set box [$flop getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $centre_x) + abs(([$box yMin] + [$box yMax]) / 2 - $centre_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $flop]
    }
  }
  set neighbour [lindex $nearest 1]

  set nets [dict create]
  set made {}
  foreach old $::channel_template {
    set member [string range [$old getName] [string length spare_0_] end]
    set box [$old getBBox]
    set x [expr {$left + [$box xMin] - $::channel_template_left}]
    set y [expr {$base + [$box yMin] - $::channel_template_base}]
    set inst [odb::dbInst_create $block [$old getMaster] spare_${number}_$member]
    $inst setOrient [dict get $::channel_orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach iterm [$old getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match spare_0_* [$net getName]]} {
        set name spare_${number}_[string range [$net getName] [string length spare_0_] end]
        if {![dict exists $nets $name]} {
          dict set nets $name [list [odb::dbNet_create $block $name] [$net isDoNotTouch]]
        }
        [$inst findITerm $pin] connect [lindex [dict get $nets $name] 0]
      } else {
        [$inst findITerm $pin] connect [[$neighbour findITerm $pin] getNet]
      }
    }
    lappend made $inst [$old isDoNotTouch]
  }

  # Kept from repair once connected, as the grid's clusters are
  foreach {inst keep} $made {
    $inst setDoNotTouch $keep
  }
  foreach {net keep} [concat {*}[dict values $nets]] {
    $net setDoNotTouch $keep
  }
  return [lindex $nearest 0]
}

set next [expr {[tcl::mathfunc::max {*}[dict keys [::channel_cluster_centres $block]]] + 1}]
set reach [expr {round($::env(SPARE_LATTICE_REACH) * $dbu)}]
set pitch [expr {round($::env(DISH_CHANNEL_SPARE_PITCH) * $dbu)}]
set step [expr {20 * $dbu}]
foreach channel $channels {
  lassign $channel left bottom right top

  # Row points of the channel, every 20 um
  set samples {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $bottom || [$box yMax] > $top} {
      continue
    }
    for {set x [expr {max($left, [$box xMin]) + $step / 2}]} {$x < min($right, [$box xMax])} {incr x $step} {
      lappend samples [list $x [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $samples]} {
    continue
  }

  # Clusters at most a pitch apart along the depth and half a pitch from either end, then
  # one at each row point left out of reach
  set middle [expr {($bottom + $top) / 2}]
  set half [expr {min($pitch / 2, ($right - $left) / 2)}]
  set added 0
  while {1} {
    set inside [lsort -integer -index 0 [lmap centre [dict values [::channel_cluster_centres $block]] {
      expr {[::channel_inside $channel $centre] ? $centre : [continue]}
    }]]
    set xs [lmap centre $inside {lindex $centre 0}]
    set wanted {}
    if {![llength $xs] || [lindex $xs 0] - $left > $half} {
      set wanted [list [expr {$left + $half}] $middle]
    } else {
      foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
        if {$b - $a > $pitch} {
          set wanted [list [expr {$a + $pitch}] $middle]
          break
        }
      }
    }
    if {![llength $wanted] && $right - [lindex $xs end] > $half} {
      set wanted [list [expr {min([lindex $xs end] + $pitch, $right - $half)}] $middle]
    }
    if {![llength $wanted]} {
      foreach sample $samples {
        set covered 0
        foreach centre $inside {
          if {abs([lindex $centre 0] - [lindex $sample 0]) + abs([lindex $centre 1] - [lindex $sample 1]) <= $reach} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          set wanted $sample
          break
        }
      }
    }
    if {![llength $wanted]} {
      break
    }
    if {$added >= 20} {
      utl::error FLW 991 "a macro channel still lacks spare clusters after 20 added"
    }
    lassign [::spare_place {*}$wanted] tile_left tile_base
    if {![::channel_inside $channel [list [expr {$tile_left + $tile_width / 2}] [expr {$tile_base + $tile_height / 2}]]]} {
      utl::error FLW 992 [format "no free row space for a spare cluster inside the channel near %.1f %.1f um" \
        [expr {[lindex $wanted 0] / double($dbu)}] [expr {[lindex $wanted 1] / double($dbu)}]]
    }
    set distance [::channel_new_cluster $next $tile_left $tile_base]
    utl::info FLW 993 [format "spare cluster %d in the channel at %.1f %.1f um, %.1f um from the flop whose clock it takes" \
      $next [expr {$tile_left / double($dbu)}] [expr {$tile_base / double($dbu)}] [expr {$distance / double($dbu)}]]
    incr next
    incr added
  }

  # Reach and spacing inside the channel
  set inside [lsort -integer -index 0 [lmap centre [dict values [::channel_cluster_centres $block]] {
    expr {[::channel_inside $channel $centre] ? $centre : [continue]}
  }]]
  set worst 0
  foreach sample $samples {
    set nearest [tcl::mathfunc::min {*}[lmap centre $inside {
      expr {abs([lindex $centre 0] - [lindex $sample 0]) + abs([lindex $centre 1] - [lindex $sample 1])}
    }]]
    set worst [expr {max($worst, $nearest)}]
  }
  set xs [lmap centre $inside {lindex $centre 0}]
  set widest [expr {2 * max([lindex $xs 0] - $left, $right - [lindex $xs end])}]
  foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] {
    set widest [expr {max($widest, $b - $a)}]
  }
  utl::info FLW 994 [format "macro channel %.1f %.1f to %.1f %.1f um: %d clusters inside (%d added), every row point within %.1f um,\
    clusters at most %.1f um apart along the depth (ends counted twice)" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
    [expr {$right / double($dbu)}] [expr {$top / double($dbu)}] [llength $inside] $added [expr {$worst / double($dbu)}] \
    [expr {$widest / double($dbu)}]]
  if {$worst > round($::env(SPARE_REACH) * $dbu) || $widest > $pitch} {
    utl::error FLW 995 "a macro channel's spare clusters are too far apart"
  }
}
global_connect
