# clk_pkt branches balanced after the tree: the register branch is delayed at its root until
# the top's registers sit at the partitions' mean clk_pkt leaf arrival, or the spine branch
# ahead of its hub where the registers come out later
source [file join $::env(RELEASED_TOP_DIR) clock_arrivals.tcl]
source [file join $::env(RELEASED_TOP_DIR) clock_pads.tcl]
source [file join [file dirname [info script]] clock_pkt_arrivals.tcl]
::pkt_balance placed
detailed_placement
estimate_parasitics -placement
::pkt_balance legal
