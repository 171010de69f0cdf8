# Dish partition, scan capture mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

create_clock -name clk_pkt -period 40.0 [get_ports clk_pkt]
set_clock_uncertainty -setup 1.2 [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt]

# Test pins
# The flops take their data, the bank gates follow their enables and the reset bypass
# is open
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# Every port meets a register of the top, the reset ports included: the top registers
# them, so they stay clocked inputs with their hold checks. 40% of the test period each
# way, as at the block's tester ports.
set test_budget [expr {0.40 * 40.0}]

set dsp [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {rst_dsp_n time_* cfg_req cfg_we cfg_addr* cfg_wdata* ctl_present wt_* scan_in[0] scan_in[1]}]
set dsp_outputs [get_ports {cfg_ack cfg_rdata* ctl_idle sum_* tap_* scan_out[0] scan_out[1]}]
set_input_delay {*}$dsp -max $test_budget $dsp_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_inputs
set_output_delay {*}$dsp -max $test_budget $dsp_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_outputs

set pkt [at_mean_arrival clk_pkt]
set pkt_inputs [get_ports {rst_pkt_n in_tdata* in_tkeep* in_tlast in_tvalid scan_in[2] scan_in[3]}]
set pkt_outputs [get_ports {in_tready scan_out[2] scan_out[3]}]
set_input_delay {*}$pkt -max $test_budget $pkt_inputs
set_input_delay {*}$pkt -min 0.0 $pkt_inputs
set_output_delay {*}$pkt -max $test_budget $pkt_outputs
set_output_delay {*}$pkt -min 0.0 $pkt_outputs

# Crossings
# One domain pulses in a capture, so a crossing's launch flop holds while the other domain
# captures; paths between the clocks are bounded to one test period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
# No two domains pulse in one capture, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
