# Regional gate arrivals on the top, with the partitions by their timing views
source [file dirname [info script]]/load.tcl

set corner [env_or_stop CHECK_CORNER]

read_kit_lef $top_level
read_lef [need_file [env_or_stop CHECK_PARTITION_LEF]]
read_kit_liberty $corner $top_level
read_liberty [need_file [env_or_stop CHECK_PARTITION_LIB]]
read_verilog [level_netlist $top_level]
link_design $top_level
read_parasitics [level_spef $top_level $corner]
read_mode_sdc $top_level func

foreach gate {u_cg_dish0 u_cg_dish1 u_cg_dish2 u_cg_dish3 u_cg_lms u_cg_pack} {
  set cell [get_cells -quiet "$gate.u_cell $gate/u_cell"]
  if {[llength $cell] != 1} {
    stop "gate $gate has no single cell"
  }
  set name [get_full_name $cell]
  set clock_pin [rise_arrival [get_pins $name/CLK] clk_dsp]
  set gated_pin [rise_arrival [get_pins $name/GCLK] clk_dsp]
  if {![string is double -strict $clock_pin] || ![string is double -strict $gated_pin]} {
    stop "no clk_dsp arrival at $name"
  }
  puts [format "GATE %s %s %.4f %.4f" $gate $name $clock_pin [expr {$gated_pin - $clock_pin}]]
}

foreach index {0 1 2 3} {
  set pin [get_pins -quiet u_dish$index/clk_dsp]
  set arrival [expr {[llength $pin] == 1 ? [rise_arrival $pin clk_dsp] : ""}]
  if {![string is double -strict $arrival]} {
    stop "no clk_dsp arrival at u_dish$index/clk_dsp"
  }
  puts [format "PARTITION_PIN u_dish%d %.4f" $index $arrival]
}
puts "DONE"
