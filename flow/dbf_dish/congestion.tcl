# Congestion map at global route, drawn by OpenROAD. Its picture needs its own global
# route of the DEF, with the flow's layers and capacities.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DIR)/5_1_grt.def

# The same capacity as the flow's global route
set_routing_layers -signal $::env(DISH_SIGNAL_LAYERS)
foreach {layer adjustment} $::env(DISH_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion

# The display controls work only in a GUI session, which runs offscreen here
proc ::dish_congestion_image {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing ShowLegend 1
  save_image -resolution 1.0 $::env(STAGE_DIR)/congestion.png
}
gui::show ::dish_congestion_image false
