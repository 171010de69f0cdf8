# Global route of the placed top, with the congestion report, the overflow per layer and
# the placed DEF for the picture
read_db $::env(RESULTS_DIR)/3_place.odb
source [file join [file dirname [info script]] route_layers.tcl]

set placed $::env(PLACED_DIR)
pin_access
global_route -allow_congestion -verbose -congestion_report_file $placed/congestion.rpt
write_guides $placed/route.guide
