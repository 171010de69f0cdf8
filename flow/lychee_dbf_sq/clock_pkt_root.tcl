# clk_pkt root and first branch point, placed by script in the strip beside the port
# (Specification, section Spare flops and the clk_pkt tree). One branch climbs the spine to
# a buffer beside each partition's clk_pkt pin, the other is a tap for the top's registers,
# macros and spare flops, below which alone the tree builder works.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER_CELL)]
set step [expr {round($::env(TRUNK_BUFFER_DISTANCE) * $dbu)}]
set ::pkt_nets {}

proc ::pkt_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  $inst setDoNotTouch 1
  return $output
}

# Loads of the port: partition pins and the top's own sinks
set port [$block findBTerm clk_pkt]
set port_net [$port getNet]
set port_box [$port getBBox]
set partition_pins [dict create]
set top_sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[regexp {^u_dish([0-3])$} [[$iterm getInst] getName] -> dish]} {
    dict set partition_pins $dish $iterm
  } else {
    lappend top_sinks $iterm
  }
}
if {[dict size $partition_pins] != 4} {
  utl::error FLW 916 "expected clk_pkt on four partition pins, found [dict size $partition_pins]"
}

# Root and first branch point, just inside the core north of the port
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set root_y [expr {[$core yMin] + round(10 * $dbu)}]
set root [::pkt_buffer $buffer_master clk_pkt_root $root_x $root_y $port_net]

# Register tap beside the root, which takes the top's sinks
set tap_master [[ord::get_db] findMaster $::env(TRUNK_TAP_CELL)]
set tap [::pkt_buffer $tap_master clk_pkt_tap_buffer [expr {$root_x + round(12 * $dbu)}] $root_y $root]
foreach iterm $top_sinks {
  $iterm disconnect
  $iterm connect $tap
}

# Spine branch
# East along the strip's foot to a line beside the clk_dsp trunk, then up the spine to the
# hub between the four pins, with a buffer every trunk step
set spine_x [expr {([[[$block findInst u_dish0] getBBox] xMax] + [[[$block findInst u_dish1] getBBox] xMin]) / 2 \
  + round($::env(PKT_SPINE_OFFSET) * $dbu)}]
set hub_y 0
dict for {dish iterm} $partition_pins {
  set box [$iterm getBBox]
  set hub_y [expr {$hub_y + ([$box yMin] + [$box yMax]) / 8}]
}
set total [expr {abs($spine_x - $root_x) + abs($hub_y - $root_y)}]
set net $root
set index 0
for {set at $step} {$at < $total - $step / 2} {incr at $step} {
  set along [expr {min($at, abs($spine_x - $root_x))}]
  set x [expr {$root_x + ($spine_x > $root_x ? $along : -$along)}]
  set y [expr {$root_y + max(0, $at - abs($spine_x - $root_x))}]
  set net [::pkt_buffer $buffer_master clk_pkt_spine_$index $x $y $net]
  lappend ::pkt_nets $net
  incr index
}
set hub [::pkt_buffer $buffer_master clk_pkt_hub $spine_x $hub_y $net]
lappend ::pkt_nets $root $hub

# One buffer a short way outside each partition pin, the four an equal wire from the hub
set pin_master [[ord::get_db] findMaster $::env(PKT_PIN_BUFFER_CELL)]
set outward [expr {round($::env(PKT_PIN_BUFFER_DISTANCE) * $dbu)}]
dict for {dish iterm} $partition_pins {
  set box [$iterm getBBox]
  set partition [[$iterm getInst] getBBox]
  set x [expr {[$box xMin] >= [$partition xMax] ? [$box xMax] + $outward : [$box xMin] - $outward}]
  set pin_net [::pkt_buffer $pin_master clk_pkt_pin_u_dish$dish $x [expr {([$box yMin] + [$box yMax]) / 2}] $hub]
  $iterm disconnect
  $iterm connect $pin_net
  $pin_net setDoNotTouch 1
}
global_connect

# The root's nets kept as placed, the long ones on the trunk's layers at double width and spacing
$port_net setDoNotTouch 1
foreach net $::pkt_nets {
  $net setDoNotTouch 1
  assign_ndr -ndr clk_trunk -net [$net getName]
}
route_nets_on_layers [lmap net $::pkt_nets {$net getName}] $::env(TRUNK_LAYERS)
utl::info FLW 917 [format "clk_pkt root at %.1f %.1f um: %d sinks on the register tap, %d spine buffers to the hub at %.1f %.1f um" \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $top_sinks] $index \
  [expr {$spine_x / double($dbu)}] [expr {$hub_y / double($dbu)}]]

# The tree builder takes the register tap in place of the port's net
set arguments $::env(CTS_ARGS)
set at [lsearch -exact $arguments -clk_nets]
set nets [lmap name [lindex $arguments $at+1] {expr {$name eq [$port_net getName] ? [$tap getName] : $name}}]
set ::env(CTS_ARGS) [lreplace $arguments $at+1 $at+1 $nets]
utl::info FLW 918 "tree builder on [join $nets {, }]"
