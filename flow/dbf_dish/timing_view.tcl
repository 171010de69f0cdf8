# Timing view of the routed partition at one corner, the only one loaded in this session
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints come without set_driving_cell, whose cell would be counted into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/dbf_dish.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYOUT_STEPS_TCL)
extract_for_timer $::env(DISH_EXTRACTION_RULES)

# The arcs carry the partition's own clock tree; the top adds only its trunk and gate
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbf_dish_$corner -cell_name dbf_dish $::env(VIEWS_DIR)/dbf_dish_$corner.lib
