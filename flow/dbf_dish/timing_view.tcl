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

# The extraction rules hold one nominal model. Each corner's wires are taken as sign-off
# takes them: capacitance 12% up at slow and 12% down at fast, resistance unchanged.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $::env(VIEWS_DIR)/dbf_dish_$corner.spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(DISH_EXTRACTION_RULES)
write_spef $spef.nominal

set stream [open $spef.nominal]
set text [read $stream]
close $stream
if {![regsub {\n\*C_UNIT 1 PF\n} $text "\n*C_UNIT $scale PF\n" text]} {
  error "no capacitance unit line to scale in $spef.nominal"
}
set stream [open $spef w]
puts -nonewline $stream $text
close $stream
file delete $spef.nominal
read_spef $spef
puts "view $corner: extracted wires, capacitance x$scale"

# The arcs carry the partition's own clock tree; the top adds only its trunk and gate
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbf_dish_$corner -cell_name dbf_dish $::env(VIEWS_DIR)/dbf_dish_$corner.lib
