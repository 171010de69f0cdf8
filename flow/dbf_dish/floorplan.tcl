# After the floorplan: scan flops, then pins on the spine-side edge
source $::env(DISH_FLOW_DIR)/scan_swap.tcl

source $::env(DISH_FLOW_DIR)/pins.tcl
