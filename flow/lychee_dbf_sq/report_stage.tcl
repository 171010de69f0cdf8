# Stage report as released, with the clk_pkt root's figures at both corners
source [file join $::env(RELEASED_TOP_DIR) report_stage.tcl]
source [file join [file dirname [info script]] clock_pkt_arrivals.tcl]
set out [open $::env(STAGE_DIR)/$stage.rpt a]
foreach corner {slow fast} lib [list $::env(PARTITION_SLOW_LIB) $::env(PARTITION_FAST_LIB)] {
  foreach line [::pkt_report $corner $lib] {
    puts $out $line
  }
}
close $out
