# After global placement: spare cells first, so that the scan stitch takes their flops
source [file join $::env(DISH_FLOW_DIR) .. spare_cells.tcl]
source [file join $::env(DISH_FLOW_DIR) scan_stitch.tcl]
