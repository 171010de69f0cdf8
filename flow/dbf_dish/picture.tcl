# Layout picture from the placed DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PLACED_DIR)/dbf_dish.def
save_image -resolution 1.0 $::env(PLACED_DIR)/dbf_dish.png
