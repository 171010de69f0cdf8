# clk_dsp trunk as released, then the clk_pkt root and its two branches
source [file join $::env(RELEASED_TOP_DIR) clock_trunk.tcl]
source [file join [file dirname [info script]] clock_pkt_root.tcl]
