# After global placement: spare cells on the grid, then in the macro channels, then the scan stitch
source [file join $::env(DISH_FLOW_DIR) .. spare_cells.tcl]
source [file join $::env(DISH_SQ_FLOW_DIR) channel_spares.tcl]
source [file join $::env(DISH_FLOW_DIR) scan_stitch.tcl]
