# A buffer on every signal port, kept from later repairs
# Timing-driven placement can rebuffer a port net with an inverter, which leaves the port
# straight on logic; each such port gets a buffer of its own here.
set clock_ports {clk_dsp clk_pkt}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
    continue
  }
  if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
    continue
  }
  ::scan_buffer_port $block $buffer_master $bterm
}

# Configuration input buffers beside their pins
# The constraints give these inputs the top's late arrival, so timing-driven placement
# pulls their buffers toward the registers, up to a millimetre from the pin. The top's bus
# drivers then charge that wire, and a partition placed so missed flat timing by 0.29 ns.
# Each buffer goes back beside its pin, and drives the wire inside the partition itself.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  if {![string match cfg_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    utl::error FLW 631 "[$bterm getName] drives no single port buffer"
  }
  set buffer [[lindex $loads 0] getInst]
  set box [$bterm getBBox]
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {[$core xMax] - $width}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
