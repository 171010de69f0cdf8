# Picture of the routed clk_dsp trunk and its gates over the top's outline
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_lef $::env(PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# Trunk nets, by the rule they carry, and the gates with their branches' first cells
set view {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Layers/Metal5" visible true
  gui::set_display_controls "Layers/TopMetal1" visible true
  gui::set_display_controls "Nets/Clock" visible true
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clk_trunk"} {
      gui::highlight_net [$net getName] 0
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match u_cg_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 1
    }
  }
  save_image -width 2400 $::env(PICTURE_PNG)
}
gui::show $view false
