# After the floorplan: scan flops, then every pin in the committed order
source $::env(SCAN_SWAP_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Pin order, edge by edge
set order {}
set file [open $::env(PIN_ORDER)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge name
  dict lappend order $edge $name
}
close $file

# The order and the netlist must name the same ports
set listed [concat {*}[dict values $order]]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
set missing {}
foreach port $ports {
  if {$port ni $listed} {
    lappend missing $port
  }
}
set unknown {}
foreach pin $listed {
  if {$pin ni $ports} {
    lappend unknown $pin
  }
}
if {[llength $missing] || [llength $unknown]} {
  utl::error FLW 401 "pin order and netlist differ: not in the order [lrange $missing 0 9],\
    not in the netlist [lrange $unknown 0 9]"
}

# Spread pins evenly over a stretch of one edge, each on the nearest track of its layer.
# An edge along x takes the vertical layer, one along y the horizontal layer.
proc spread_pins {names layer_name edge from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set length [expr {max(1.0, [$layer getArea] / ($dbu * $dbu) / $width)}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$edge in {south north} ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set target [expr {round($from + ($index + 0.5) * $pitch)}]
    set track [lindex $tracks [lsearch -integer -sorted -bisect $tracks $target]]
    set along [expr {$track / double($dbu)}]
    switch $edge {
      south {place_pin -pin_name $name -layer $layer_name -pin_size [list $width $length] \
               -location [list $along [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary}
      north {place_pin -pin_name $name -layer $layer_name -pin_size [list $width $length] \
               -location [list $along [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary}
      west  {place_pin -pin_name $name -layer $layer_name -pin_size [list $length $width] \
               -location [list [expr {[$die xMin] / double($dbu)}] $along] -force_to_die_boundary}
    }
    incr index
  }
}

# South: the neighbor's striped order along the whole edge
spread_pins [dict get $order south] $::env(PIN_LAYER_VERTICAL) south [$core xMin] [$core xMax]

# West: clocks, resets and AHB-Lite within the strip, from its north end down
set strip_top [expr {[$core yMin] + round($::env(STRIP_HEIGHT) * $dbu)}]
spread_pins [lreverse [dict get $order west]] $::env(PIN_LAYER_HORIZONTAL) west [$core yMin] $strip_top

# North: test pins over the spine's middle third
set partition_width [[[ord::get_db] findMaster dbf_dish] getWidth]
set spine_west [expr {[$core xMin] + $partition_width}]
set spine_east [expr {[$core xMax] - $partition_width}]
set third [expr {($spine_east - $spine_west) / 3}]
spread_pins [dict get $order north] $::env(PIN_LAYER_VERTICAL) north [expr {$spine_west + $third}] [expr {$spine_east - $third}]
