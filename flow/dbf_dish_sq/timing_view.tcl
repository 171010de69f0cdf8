# Timing view of the partition at one stage and one corner, the only corner loaded in this session
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set name $::env(DESIGN_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

# The constraints come without set_driving_cell, whose cell would be counted into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_DIR)/$name.sdc
set_propagated_clock [all_clocks]

# A routed partition's wires are extracted and taken as sign-off takes them: capacitance
# 12% up at slow and 12% down at fast, resistance unchanged. Before routing they are
# estimated from the placement.
if {$stage eq "6_final"} {
  set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  set spef $::env(VIEWS_DIR)/${name}_$corner.spef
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
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  puts "view $corner: wires estimated from the placement of $stage"
}

# The arcs carry the partition's own clock tree; the top adds only its trunk and gate
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(VIEWS_DIR)/${name}_$corner.lib
