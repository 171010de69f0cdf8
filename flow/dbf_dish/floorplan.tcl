# After the floorplan: scan flops, then pins on the spine-side edge
source $::env(DISH_FLOW_DIR)/scan_swap.tcl

place_pins -hor_layers Metal3 -ver_layers Metal2 {*}$::env(DISH_PIN_EDGES)
