# Setup and hold of each regional gate enable against its gate's clock pin
source [file dirname [info script]]/load.tcl

set corner [env_or_stop CHECK_CORNER]
set mode [env_or_stop CHECK_MODE]

read_kit_lef $top_level
read_lef [need_file [env_or_stop CHECK_PARTITION_LEF]]
read_kit_liberty $corner $top_level
read_liberty [need_file [env_or_stop CHECK_PARTITION_LIB]]
read_verilog [level_netlist $top_level]
link_design $top_level
read_parasitics [level_spef $top_level $corner]
read_mode_sdc $top_level $mode

set registers [dict create]
foreach register [all_registers -cells] {
  dict set registers [get_full_name $register] 1
}

foreach gate {u_cg_dish0 u_cg_dish1 u_cg_dish2 u_cg_dish3 u_cg_lms u_cg_pack} {
  set cell [get_cells -quiet "$gate.u_cell $gate/u_cell"]
  if {[llength $cell] != 1} {
    stop "gate $gate has no single cell"
  }
  set pin [get_pins [get_full_name $cell]/GATE]
  foreach side {max min} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 50 -endpoint_path_count 50 \
                 -unique_paths_to_endpoint]
    if {[llength $paths] == 0} {
      puts [format "ENABLE %s %s %s none - - -" $gate [get_full_name $pin] $side]
      continue
    }
    set worst [lindex $paths 0]
    foreach path $paths {
      if {[get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    set starts [lsort -unique [lmap path $paths {get_full_name [get_property $path startpoint]}]]
    set launch [get_full_name [get_property $worst startpoint]]
    set registered [dict exists $registers [get_full_name [get_cells -of_objects [get_property $worst startpoint]]]]
    puts [format "ENABLE %s %s %s %.4f %s %d %d" $gate [get_full_name $pin] $side [get_property $worst slack] \
      $launch [llength $starts] $registered]
  }
}
puts "DONE"
