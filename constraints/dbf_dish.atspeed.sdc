# Dish partition, at-speed capture mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_dsp -period 7.407 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.223 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

create_clock -name clk_pkt -period 8.0 [get_ports clk_pkt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt]

# Test pins
# The flops take their data, the bank gates follow their enables and the reset bypass is
# open; launch and capture pulse at the functional period
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets
# Every port is launched or captured by a register of the top beside the spine, on
# leaves within 0.35 ns of ours. On clk_dsp the top needs 0.45 ns clock-to-output,
# up to 1.2 ns of buffered wire along the spine and 0.35 ns of skew, about 2.0 ns;
# we give it 40% of the period (2.96 ns) and keep 4.2 ns inside for a 32-bit add
# behind an input. The packet ports run to the ingress registers along the south
# strip, up to 2.7 mm away (0.45 + 2.2 + 0.3 ns), so they get half of 8 ns.
set dsp_budget [expr {0.40 * 7.407}]
set pkt_budget [expr {0.50 * 8.0}]

set dsp [at_mean_arrival clk_dsp]
set dsp_inputs [get_ports {rst_dsp_n time_* cfg_req cfg_we cfg_addr* cfg_wdata* ctl_present wt_* scan_in[0] scan_in[1]}]
set dsp_outputs [get_ports {cfg_ack cfg_rdata* ctl_idle sum_* tap_* scan_out[0] scan_out[1]}]
set_input_delay {*}$dsp -max $dsp_budget $dsp_inputs
set_input_delay {*}$dsp -min 0.0 $dsp_inputs
set_output_delay {*}$dsp -max $dsp_budget $dsp_outputs
set_output_delay {*}$dsp -min 0.0 $dsp_outputs

# Configuration inputs
# The top drives this bus from its bridge to all four partitions, and its write enable,
# address and data arrive later than the 40% above. Their budgets are the latest arrival
# over the four partitions at the slow corner in flat timing of the top routed on release
# 1.4's partition views (check config_arrival), plus 0.1 ns, rounded up to 0.05 ns. The
# request arrives within the 40%.
set_input_delay {*}$dsp -max 3.75 [get_ports cfg_we]
set_input_delay {*}$dsp -max 3.4 [get_ports cfg_addr*]
set_input_delay {*}$dsp -max 5.05 [get_ports cfg_wdata*]

set pkt [at_mean_arrival clk_pkt]
set pkt_inputs [get_ports {rst_pkt_n in_tdata* in_tkeep* in_tlast in_tvalid scan_in[2] scan_in[3]}]
set pkt_outputs [get_ports {in_tready scan_out[2] scan_out[3]}]
set_input_delay {*}$pkt -max $pkt_budget $pkt_inputs
set_input_delay {*}$pkt -min 0.0 $pkt_inputs
set_output_delay {*}$pkt -max $pkt_budget $pkt_outputs
set_output_delay {*}$pkt -min 0.0 $pkt_outputs

# The reset ports are registered by the top and stay clocked inputs with their hold
# checks; with the bypass open they are recovery and removal checks at every register.

# Crossings
# One domain pulses in a capture, so a crossing's launch flop holds while the other domain
# captures. Paths between the clocks keep the functional bound of one clk_dsp period.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
# No two domains pulse in one capture, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
