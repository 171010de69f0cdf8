# After the tree: the clk_pkt branches balanced, then the clk_dsp branches, constraints and repair as released
source [file join $::env(RELEASED_TOP_DIR) clock_arrivals.tcl]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_pkt_branch.tcl]
source [file join $::env(RELEASED_TOP_DIR) post_cts.tcl]
