# Netlist of the ECO's start layout, for the scan that the new netlist takes over
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_START_DEF)
write_verilog $::env(ECO_DIR)/start.v
