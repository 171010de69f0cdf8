# Spare clusters along the channel between the stacked beam buffers, made like the lattice's
# and numbered after them. It runs in the scope of the released spare placement, whose
# cluster contents, free rows and functional flops it takes over. Metal1 to Metal4 are
# blocked over the buffers, so a cell at the channel's closed end reaches the lattice's
# clusters only through the mouth. These keep one within reach along its whole depth, and
# they are fixed where they stand, since legalization pushed them out through the mouth.
set buffer_boxes {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    lappend buffer_boxes [$inst getBBox]
  }
}
if {[llength $buffer_boxes] != 2} {
  utl::error FLW 985 "expected two beam buffers, found [llength $buffer_boxes]"
}
set channel_west [tcl::mathfunc::max {*}[lmap box $buffer_boxes {$box xMin}]]
set channel_east [tcl::mathfunc::min {*}[lmap box $buffer_boxes {$box xMax}]]
set channel_y [expr {([tcl::mathfunc::min {*}[lmap box $buffer_boxes {$box yMax}]] + \
  [tcl::mathfunc::max {*}[lmap box $buffer_boxes {$box yMin}]]) / 2}]
set pitch [expr {round($::env(SPARE_CHANNEL_PITCH) * $dbu)}]
set count [expr {int(ceil(($channel_east - $channel_west) / double($pitch)))}]

set first [llength $places]
for {set index 0} {$index < $count} {incr index} {
  set cluster [expr {$first + $index}]
  set x [expr {$channel_west + round(($index + 0.5) * ($channel_east - $channel_west) / double($count))}]
  lassign [::spare_place $x $channel_y] left base
  lappend places [list $left $base]
  set centre_x [expr {$left + $tile_width / 2}]
  set centre_y [expr {$base + $tile_height / 2}]

  set nearest {}
  foreach flop $flops {
    set distance [expr {abs([lindex $flop 0] - $centre_x) + abs([lindex $flop 1] - $centre_y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [lindex $flop 2]]
    }
  }
  set neighbour [lindex $nearest 1]
  set clock_net [[$neighbour findITerm CLK] getNet]
  set enable_net [[$neighbour findITerm SCE] getNet]

  set high [odb::dbNet_create $block spare_${cluster}_high]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set level $base
  foreach row $spare_rows {
    set x $left
    foreach {name cell} $row {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master spare_${cluster}_$name]
      $inst setOrient [dict get $orients $level]
      $inst setLocation $x $level
      $inst setPlacementStatus FIRM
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
  $high setDoNotTouch 1
  $low setDoNotTouch 1
  utl::info FLW 986 [format "spare cluster %d in the beam buffers' channel at %.1f %.1f, %.1f um from its mouth, flop on %s" \
    $cluster [expr {$left / double($dbu)}] [expr {$base / double($dbu)}] \
    [expr {($centre_x - $channel_west) / double($dbu)}] [$clock_net getName]]
}
global_connect
