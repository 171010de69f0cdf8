# Top level, scan shift mode
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_dsp -period 40.0 [get_ports clk_dsp]
set_clock_uncertainty -setup 1.2 [get_clocks clk_dsp]
set_clock_uncertainty -hold 0.05 [get_clocks clk_dsp]

create_clock -name clk_pkt -period 40.0 [get_ports clk_pkt]
set_clock_uncertainty -setup 1.2 [get_clocks clk_pkt]
set_clock_uncertainty -hold 0.05 [get_clocks clk_pkt]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Test pins
# Every flop shifts, the regional gates are forced on and the reset bypasses are open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Tester ports: 40% of the shift period each way
set shift_budget [expr {0.40 * 40.0}]

set pkt [at_mean_arrival clk_pkt]
set packet_inputs [get_ports {s*_axis_tdata* s*_axis_tkeep* s*_axis_tlast s*_axis_tvalid m_axis_tready}]
set packet_outputs [get_ports {s*_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tvalid}]
set_input_delay {*}$pkt -max $shift_budget $packet_inputs
set_input_delay {*}$pkt -min 0.0 $packet_inputs
set_output_delay {*}$pkt -max $shift_budget $packet_outputs
set_output_delay {*}$pkt -min 0.0 $packet_outputs

set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp}]
set_input_delay {*}$fabric -max $shift_budget $ahb_inputs
set_input_delay {*}$fabric -min 0.0 $ahb_inputs
set_output_delay {*}$fabric -max $shift_budget $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Scan ports, each on its chain's clock: chains 0 to 3 on clk_dsp, 4 to 6 on clk_pkt, 7 on hclk
set dsp [at_mean_arrival clk_dsp]
set dsp_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set dsp_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$dsp -max $shift_budget $dsp_chains
set_input_delay {*}$dsp -min 0.0 $dsp_chains
set_output_delay {*}$dsp -max $shift_budget $dsp_chain_ends
set_output_delay {*}$dsp -min 0.0 $dsp_chain_ends

set pkt_chains [get_ports {scan_in[4] scan_in[5] scan_in[6]}]
set pkt_chain_ends [get_ports {scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pkt -max $shift_budget $pkt_chains
set_input_delay {*}$pkt -min 0.0 $pkt_chains
set_output_delay {*}$pkt -max $shift_budget $pkt_chain_ends
set_output_delay {*}$pkt -min 0.0 $pkt_chain_ends

set_input_delay {*}$fabric -max $shift_budget [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max $shift_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[7]}]

# Resets
# With test_mode the reset pins reach the flops straight; they stay static during
# shift, so each path from rst_dsp_n and rst_pkt_n is bounded to one shift period and
# hold is not checked.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_dsp_n rst_pkt_n}]
# No hold relation exists between a static reset pin and the clocks
set_false_path -hold -from [get_ports {rst_dsp_n rst_pkt_n}]

# hresetn keeps its timing against hclk, with the tester's budget, so recovery and removal
# stay checked at the AHB slave's registers and at the hclk flops behind the bypass.
set_input_delay {*}$fabric -max $shift_budget [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]
# Through the bypasses it also reaches the clk_dsp flops of the bridge's core side and of
# the answer, which it meets asynchronously: bounded to one shift period, no hold.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_dsp]

# Crossings
# The clocks stay asynchronous in shift, and paths between domains (synchronized
# resets, macro inputs) are bounded to one shift period. hclk meets only clk_dsp here,
# since test_mode bypasses the AHB slave's synchronizer of the packet-side reset.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
