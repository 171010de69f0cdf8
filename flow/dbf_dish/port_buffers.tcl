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
