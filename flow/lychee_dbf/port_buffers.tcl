# A buffer at every port that meets logic straight, and at each partition's test pins, kept
# from later repairs. The scan stitch joins scan_in and scan_out straight to the chains'
# flops, and the reset pins reach their synchronizers with no repair buffer, since only a
# delay bound times them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {clk_dsp clk_pkt hclk}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT" ||
      [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set first [[lindex $loads 0] getInst]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[$first getMaster] getName]]} {
    $first setDoNotTouch 1
    continue
  }
  set box [$bterm getBBox]
  set name port_buffer_$added
  insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -net [$net getName] \
    -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
  incr added
}

# Outputs driven straight by a register get a buffer at the port alone, so that the
# register's other loads stay as they are
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    continue
  }
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  set buffer [odb::dbInst_create $block $master port_buffer_$added]
  set box [$bterm getBBox]
  $buffer setLocation [expr {[$box xCenter] - [$master getWidth] / 2}] [expr {[$box yCenter] - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block port_buffer_${added}_net]
  $bterm disconnect
  $bterm connect $output
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  incr added
}
global_connect

# The test pins reach all four partitions over the whole spine, and repairs buffer them on
# the way; a buffer beside each partition's test pins keeps the wire into it short, since
# the antenna rule counts that wire against the partition's gates.
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "dbf_dish"} {
    continue
  }
  foreach pin {scan_en test_mode} {
    set box [[$partition findITerm $pin] getBBox]
    set inward [expr {[$box xMin] >= [[$partition getBBox] xMax] ? 6.0 : -6.0}]
    set name partition_pin_buffer_[$partition getName]_$pin
    insert_buffer -buffer_cell $::env(PORT_BUFFER_CELL) -load_pins [get_pins [$partition getName]/$pin] \
      -location [list [expr {[$box xCenter] / double($dbu) + $inward}] [expr {[$box yCenter] / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
  }
}

foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]] || [string match partition_pin_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
utl::info FLW 960 "$added ports got a buffer of their own"
