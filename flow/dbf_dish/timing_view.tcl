# Timing view of the placed partition at one corner, the only one loaded in this session
set corner $::env(VIEW_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# The constraints come without set_driving_cell, whose cell would be counted into every arc
read_sdc $::env(VIEWS_DIR)/dbf_dish.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Placed, so the clocks are still ideal: the views carry no partition clock tree
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbf_dish_$corner -cell_name dbf_dish $::env(VIEWS_DIR)/dbf_dish_$corner.lib
