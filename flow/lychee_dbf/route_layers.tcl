# Global-route capacity held back per layer, for the detailed router's pin access and vias.
# On the cells' own track grid (tracks.tcl) this kit's detailed router needs about 0.3 on
# Metal2 to Metal5; TopMetal1 carries only long straight runs. Set here before global
# routing, since the platform's setting at the floorplan also inflates cells in placement.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
set_global_routing_layer_adjustment TopMetal1 0.15
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The clk_dsp trunk keeps to its own layers
source [file join [file dirname [info script]] clock_layers.tcl]
