# Top level, at-speed capture mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_dsp -period 7.407 [get_ports clk_dsp]
set_clock_uncertainty -setup 0.223 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

create_clock -name clk_pkt -period 8.0 [get_ports clk_pkt]
set_clock_uncertainty -setup 0.24 [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test pins
# The flops take their data, the regional gates follow their enables and the reset
# bypasses are open; launch and capture pulse at the functional period
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Packet buses: the neighbor abuts the block
set pkt [at_mean_arrival clk_pkt]
set packet_inputs [get_ports {s*_axis_tdata* s*_axis_tkeep* s*_axis_tlast s*_axis_tvalid m_axis_tready}]
set packet_outputs [get_ports {s*_axis_tready}]
set_input_delay {*}$pkt -max 3.2 $packet_inputs
set_input_delay {*}$pkt -min 0.0 $packet_inputs
set_output_delay {*}$pkt -max 3.2 $packet_outputs
set_output_delay {*}$pkt -min 0.0 $packet_outputs

# Beam output bus
set beam_outputs [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$pkt -max 3.6 $beam_outputs
set_output_delay {*}$pkt -min 0.0 $beam_outputs

# AHB-Lite
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max 5.0 $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max 5.0 $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan ports
# Chains 0 to 3 shift on clk_dsp, 4 to 6 on clk_pkt and 7 on hclk. Each port keeps the
# tester's 40% share of its chain clock's period, so the stitched chain ends stay timed.
set dsp [at_mean_arrival clk_dsp]
set dsp_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set dsp_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$dsp -max [expr {0.40 * 7.407}] $dsp_chains
set_input_delay {*}$dsp -min 0.0 $dsp_chains
set_output_delay {*}$dsp -max [expr {0.40 * 7.407}] $dsp_chain_ends
set_output_delay {*}$dsp -min 0.0 $dsp_chain_ends

set pkt_chains [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set pkt_chain_ends [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pkt -max [expr {0.40 * 8.0}] $pkt_chains
set_input_delay {*}$pkt -min 0.0 $pkt_chains
set_output_delay {*}$pkt -max [expr {0.40 * 8.0}] $pkt_chain_ends
set_output_delay {*}$pkt -min 0.0 $pkt_chain_ends

set_input_delay {*}$fabric -max [expr {0.40 * 10.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max [expr {0.40 * 10.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# Resets
# With test_mode the reset pins reach the flops straight. The tester holds them inactive
# while a clock pulses and waits one test period after each edge, so each path is bounded
# to the test period less the tester's 40%, and hold is not checked.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_pkt_n}]
# The tester's wait after each reset edge stands in for hold
set_false_path -hold -from [get_ports {rst_dsp_n rst_pkt_n}]

# hresetn keeps its timing against hclk, with the AHB-Lite budget, so recovery and
# removal stay checked at the AHB slave's registers and at the hclk flops behind the
# bypass.
set_input_delay {*}$fabric -max 5.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]
# Through the bypasses it also reaches the clk_dsp flops of the bridge's core side and of
# the answer, which it meets asynchronously. Their bound of 24 ns counts from the hclk
# edge, with the input delay, and the tester's wait after each edge stands in for hold.
set_max_delay 24.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_dsp]

# Crossings
# One domain pulses in a capture, so a crossing's launch flop holds while the other domain
# captures. Paths between domains keep the functional bound, the shorter period of each
# pair. hclk meets only clk_dsp here, since test_mode bypasses the AHB slave's
# synchronizer of the packet-side reset.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
# No two domains pulse in one capture, so no hold relation exists between them
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
