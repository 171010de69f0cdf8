# Global route capacity per layer, set here because the platform's own routing script
# overrides the flow's single adjustment. Crowding Metal2 slows detailed routing most.
source $::env(DISH_FLOW_DIR)/clock_layers.tcl
foreach {layer adjustment} $::env(DISH_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
