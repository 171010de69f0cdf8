# After the grid: its check, then the port registers where release 1.2 placed them. They
# come after the rows are cut round the macros, since the row cutter takes fixed cells for
# obstructions of their own.
source $::env(DISH_FLOW_DIR)/grid_check.tcl
source $::env(DISH_FLOW_DIR)/port_places.tcl
