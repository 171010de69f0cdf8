# Placement guides as released, with the packer's gate in the beam buffers' channel
source [file join [file dirname [info script]] released.tcl]
::source_released clock_gates.tcl

# A gate moved with its enable register and inverter, which keep their places beside it
proc ::gate_move {block gate x y} {
  set dbu [$block getDbUnitsPerMicron]
  set moved [list $gate]
  set driver [net_driver [[$gate findITerm GATE] getNet]]
  while {$driver ne "" && [llength $moved] < 3} {
    lappend moved $driver
    if {![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
      break
    }
    set driver [net_driver [[$driver findITerm A] getNet]]
  }
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  set from_x [[$gate getBBox] xMin]
  set from_y [[$gate getBBox] yMin]
  place_in_row $block $gate $x $y
  set dx [expr {[[$gate getBBox] xMin] - $from_x}]
  set dy [expr {[[$gate getBBox] yMin] - $from_y}]
  foreach inst [lrange $moved 1 end] {
    set box [$inst getBBox]
    place_in_row $block $inst [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
  }
  foreach inst $moved {
    set box [$inst getBBox]
    utl::info FLW 705 [format "%s moved to %.2f %.2f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}]]
  }
}

# Packer gate
# The released place, under the buffers' pin edges, is under the lower buffer here. The
# gate goes to the middle of the channel, beside the write clocks.
set upper [tcl::mathfunc::max {*}[lmap box $buffers {$box yMin}]]
set lower [tcl::mathfunc::min {*}[lmap box $buffers {$box yMax}]]
set middle_x [expr {([tcl::mathfunc::max {*}[lmap box $buffers {$box xMin}]] + \
  [tcl::mathfunc::min {*}[lmap box $buffers {$box xMax}]]) / 2}]
::gate_move $block [dict get $gates pack] $middle_x [expr {($upper + $lower) / 2}]

# Dish gates
# The spine leaves each gate too short a way across to its partition's clock pin for a
# gate cell of 0.3 ns, so the gates also stand apart along the spine, the south ones
# lower and the north ones higher, which lengthens the wire that loads them
set rise [expr {round($::env(DISH_GATE_RISE) * $dbu)}]
foreach dish {0 1 2 3} {
  set gate [dict get $gates dish$dish]
  set box [$gate getBBox]
  ::gate_move $block $gate [$box xMin] [expr {[$box yMin] + ($dish / 2 ? $rise : -$rise)}]
}

::source_released regions.tcl

# Packer and egress
# Beside the stacked beam buffers the east end of the strip keeps about 300,000 um2 of rows,
# where the packer and the egress with its prefetch FIFOs take about 276,000 um2 of cells.
# Their region therefore also takes the strip under the spine above a band along the south
# edge, which stays free for the input registers.
set region [$block findRegion east_packer]
set band_top [expr {[$core yMin] + round($::env(INPUT_REGISTER_BAND) * $dbu)}]
odb::dbBox_create $region $spine_west $band_top $spine_east $strip_top
set members [[$block findGroup east_packer] getInsts]
set rows [expr {[row_area_um2 $block $spine_east [$core xMax] [$core yMin] $strip_top] + \
  [row_area_um2 $block $spine_west $spine_east $band_top $strip_top]}]
utl::info FLW 903 [format "region east_packer with the strip under the spine above %.1f um: %.0f um2 of rows, %.0f%% full" \
  [expr {($band_top - [$core yMin]) / double($dbu)}] $rows [expr {100.0 * [area_um2 $members $dbu] / $rows}]]

# Ingress registers
# Each register carries a beat from its pin on the south edge to its partition's input pins,
# so any place along that way serves it. Left free, the north partitions' registers spread
# up the spine and past the lower pilot store, and their buses crossed it twice on
# TopMetal1 alone. They take the band under the spine with their hold multiplexers, from
# which the four buses climb the spine to their partitions.
set registers {}
foreach inst [$block getInsts] {
  if {[string match u_ingress* [$inst getName]] && [is_register $inst]} {
    lappend registers $inst
  }
}
make_region $block spine_ingress $spine_west [$core yMin] $spine_east $band_top \
  [concat $registers [input_cone $registers]]
