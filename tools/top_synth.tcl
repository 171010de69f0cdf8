# Synthesis of the top with dbf_dish as a box: gatesyn tools/top_synth.tcl SDC OUT_DIR PARTITION_LIB FILES..
lassign $argv sdc out partition_lib
set files [lrange $argv 3 end]

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set_thread_count 4

# Libraries, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef

# The partition's timing view, once its flow has written one; until then its ports alone
if {$partition_lib ne "-"} {
  read_liberty $partition_lib
}

# Cells that the layout must not meet: clock gates come only through their wrapper
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Registers pair by name with the RTL, for the sign-off comparison
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top lychee_dbf -blackbox dbf_dish {*}$files
link_design lychee_dbf

# The constraints read in the layout flow's setting
set ::env(FLOW_FREE_TEST_PINS) 1
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out/stages
synthesize -stages $out/stages
write_netlist $out/synth.v
report_cell_usage > $out/synth.cells.rpt
report_design_area
report_results
