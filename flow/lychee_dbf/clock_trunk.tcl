# clk_dsp trunk, placed and buffered by script ahead of the tree builder
source [file join [file dirname [info script]] clock_arrivals.tcl]

# Wire estimates from here on foretell extraction, by which the trunk is balanced
source $::env(LAYOUT_STEPS_TCL)
estimate_from_extraction_rules $::env(TOP_EXTRACTION_RULES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_block $block
set ::trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER_CELL)]
set ::trunk_step [expr {round($::env(TRUNK_BUFFER_DISTANCE) * $dbu)}]
set ::trunk_nodes {}
set ::trunk_nets {}

# Gates, partitions and the root
set gates [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [regexp {^u_cg_(dish[0-3]|lms|pack)\.} [$inst getName] -> region]} {
    dict set gates $region $inst
  }
}
if {[dict size $gates] != 6} {
  utl::error FLW 910 "expected the six regional clock gates, found [dict keys $gates]"
}

proc ::trunk_centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port [$block findBTerm clk_dsp]
set port_net [$port getNet]
lassign [::trunk_centre [$port getBBox]] port_x port_y
set spine_west [[[$block findInst u_dish0] getBBox] xMax]
set spine_east [[[$block findInst u_dish1] getBBox] xMin]
set spine_x [expr {($spine_west + $spine_east) / 2}]
set strip_y [expr {[[[$block findInst u_dish0] getBBox] yMin] - round($::env(TRUNK_STRIP_CLEARANCE) * $dbu)}]
set hub_y 0
foreach dish {0 1 2 3} {
  set hub_y [expr {$hub_y + [lindex [::trunk_centre [[dict get $gates dish$dish] getBBox]] 1] / 4}]
}
lassign [::trunk_centre [[dict get $gates lms] getBBox]] lms_x lms_y
lassign [::trunk_centre [[dict get $gates pack] getBBox]] pack_x pack_y

# One trunk buffer at a point, driven from a net; returns the net that it drives
proc ::trunk_buffer {name x y input} {
  set master $::trunk_master
  set inst [odb::dbInst_create $::trunk_block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::trunk_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_nodes [list $x $y $output]
  lappend ::trunk_nets $output
  return $output
}

# Buffers every step along a path of corner points, and one at its end
proc ::trunk_run {name input points} {
  set lengths {}
  set total 0
  foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set stops {}
  for {set at $::trunk_step} {$at < $total - $::trunk_step / 2} {incr at $::trunk_step} {
    lappend stops $at
  }
  lappend stops $total
  set net $input
  set index 0
  foreach at $stops {
    set start 0
    foreach {x0 y0} [lrange $points 0 end-2] {x1 y1} [lrange $points 2 end] length $lengths {
      if {$at <= $start + $length || $length == 0} {
        set share [expr {$length ? double($at - $start) / $length : 0.0}]
        set x [expr {round($x0 + ($x1 - $x0) * $share)}]
        set y [expr {round($y0 + ($y1 - $y0) * $share)}]
        break
      }
      set start [expr {$start + $length}]
    }
    set net [::trunk_buffer clk_dsp_trunk_${name}_$index $x $y $net]
    incr index
  }
  utl::info FLW 911 [format "trunk run %s: %d buffers over %.0f um" $name $index [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $net
}

# Ungated loads stay on the port's net until the taps take them
set ungated {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    lappend ungated $iterm
  }
}

# Trunk
# West along the strip under the south partitions to the spine's mouth, where the packer's
# run turns east along the strip; north up the spine to the hub between the dish gates,
# where the LMS run goes on north to its gate under the lower pilot store.
set root [::trunk_buffer clk_dsp_trunk_root [expr {$port_x + round(10 * $dbu)}] $port_y $port_net]
set mouth [::trunk_run west $root [list $port_x $strip_y $spine_x $strip_y]]
set hub [::trunk_run spine $mouth [list $spine_x $strip_y $spine_x $hub_y]]
set lms [::trunk_run lms $hub [list $spine_x $hub_y $spine_x $lms_y $lms_x $lms_y]]
set pack [::trunk_run east $mouth [list $spine_x $strip_y $pack_x $strip_y $pack_x $pack_y]]
lappend ::trunk_nets $port_net

proc ::trunk_move {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The hub buffer drives the four dish gates alone, so that the pads ahead of it see one
# short net whatever the star of gate wires loads
set hub_gates [::trunk_buffer clk_dsp_trunk_hub $spine_x [expr {$hub_y + round(4 * $dbu)}] $hub]
foreach dish {0 1 2 3} {
  ::trunk_move [[dict get $gates dish$dish] findITerm CLK] $hub_gates
}
::trunk_move [[dict get $gates lms] findITerm CLK] $lms
::trunk_move [[dict get $gates pack] findITerm CLK] $pack

# Ungated taps
# The top's ungated leaves (control, AHB bridge, hub, reset synchronizers and the gate
# enables) in three groups, west of the spine, in it and east of it. Each group hangs off
# the trunk buffer nearest its middle through a tap of its own, where the tree builder
# starts its tree and the branch delay is added after it.
set groups [dict create]
foreach iterm $ungated {
  lassign [::trunk_centre [[$iterm getInst] getBBox]] x y
  set group [expr {$x < $spine_west ? "west" : ($x > $spine_east ? "east" : "spine")}]
  dict lappend groups $group [list $x $y $iterm]
}
set ::trunk_taps {}
dict for {group members} $groups {
  set sum_x 0
  set sum_y 0
  foreach member $members {
    set sum_x [expr {$sum_x + [lindex $member 0]}]
    set sum_y [expr {$sum_y + [lindex $member 1]}]
  }
  set middle_x [expr {$sum_x / [llength $members]}]
  set middle_y [expr {$sum_y / [llength $members]}]
  set best {}
  foreach node $::trunk_nodes {
    lassign $node x y net
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x $y $net]
    }
  }
  lassign $best distance x y net
  set master [[ord::get_db] findMaster $::env(TRUNK_TAP_CELL)]
  set tap [odb::dbInst_create $block $master clk_dsp_tap_${group}_buffer]
  $tap setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y + round(4 * $dbu)}]
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $net
  set tap_net [odb::dbNet_create $block clk_dsp_tap_$group]
  $tap_net setSigType CLOCK
  [$tap findITerm X] connect $tap_net
  foreach member $members {
    ::trunk_move [lindex $member 2] $tap_net
  }
  lappend ::trunk_taps $tap_net
  utl::info FLW 912 [format "tap %s: %d leaves, from the trunk at %.1f %.1f" $group [llength $members] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
global_connect

# Every trunk cell and net kept as placed; trunk nets on the upper layers at double width
# and spacing
create_ndr -name clk_trunk -width *2 -spacing *2
foreach net $::trunk_nets {
  $net setDoNotTouch 1
  assign_ndr -ndr clk_trunk -net [$net getName]
}
foreach inst [$block getInsts] {
  if {[string match clk_dsp_trunk_* [$inst getName]] || [string match clk_dsp_pad_* [$inst getName]] ||
      [string match clk_dsp_tap_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
source [file join [file dirname [info script]] clock_layers.tcl]

# The tree builder works on the ungated taps, the LMS and packer branches and the other two clocks
set branch_nets [lmap net $::trunk_taps {$net getName}]
foreach region {lms pack} {
  lappend branch_nets [[[[dict get $gates $region] findITerm GCLK] getNet] getName]
}
foreach clock {clk_pkt hclk} {
  lappend branch_nets [[[$block findBTerm $clock] getNet] getName]
}
set ::env(CTS_ARGS) [concat [list -clk_nets $branch_nets] $::env(CTS_BRANCH_ARGS)]
utl::info FLW 914 "tree builder on [join $branch_nets {, }]"
