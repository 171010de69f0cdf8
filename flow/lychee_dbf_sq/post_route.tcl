# After detailed routing: the clk_pkt branches balanced on extracted wires, then the routed
# trim, repair and antenna rounds as released
source [file join [file dirname [info script]] clock_pkt_routed.tcl]
source [file join [file dirname [info script]] released.tcl]
::source_released post_route.tcl
