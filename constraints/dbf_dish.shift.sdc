# Dish partition, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

create_clock -name clk_pkt -period 40.0 [get_ports clk_pkt]
set_clock_uncertainty -setup 1.2 [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt]

# Test pins
# Every flop shifts, and the reset bypass is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# The chains join the top's and the other partitions' chains through these ports,
# and every other port meets a register of the top; 40% of the shift period each
# way, as at the block's tester ports.
set shift_budget [expr {0.40 * 40.0}]

set dsp [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {rst_dsp_n time_* cfg_req cfg_we cfg_addr* cfg_wdata* ctl_present wt_* scan_in[0] scan_in[1]}]
set dsp_outputs [get_ports {cfg_ack cfg_rdata* ctl_idle sum_* tap_* scan_out[0] scan_out[1]}]
set_input_delay {*}$dsp -max $shift_budget $dsp_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_inputs
set_output_delay {*}$dsp -max $shift_budget $dsp_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_outputs

set pkt [at_mean_arrival clk_pkt]
set pkt_inputs [get_ports {rst_pkt_n in_tdata* in_tkeep* in_tlast in_tvalid scan_in[2] scan_in[3]}]
set pkt_outputs [get_ports {in_tready scan_out[2] scan_out[3]}]
set_input_delay {*}$pkt -max $shift_budget $pkt_inputs
set_input_delay {*}$pkt -min 0.0 $pkt_inputs
set_output_delay {*}$pkt -max $shift_budget $pkt_outputs
set_output_delay {*}$pkt -min 0.0 $pkt_outputs

# Crossings
# The clocks stay asynchronous in shift. Paths between them (resets seen through
# synchronizers, macro inputs) are bounded to one shift period; the chains never cross.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
