# Top level, functional mode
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
# The layout flow leaves scan_en free, so that its repairs also see the shift paths.
if {![info exists ::env(FLOW_FREE_TEST_PINS)]} {
  # Scan shift is off in functional mode
  set_case_analysis 0 [get_ports scan_en]
}
# The reset bypasses are closed in functional mode. test_mode is static in both modes, so
# the flow holds it too: free, it would time the reset pins from the late clk_dsp leaves.
set_case_analysis 0 [get_ports test_mode]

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

# Test pins left free for the layout flow
if {[info exists ::env(FLOW_FREE_TEST_PINS)]} {
  set test_pins [get_ports scan_en]
  set_input_delay {*}$dsp -max [expr {0.40 * 7.407}] $test_pins
  set_input_delay {*}$dsp -min 0.0 $test_pins
  set_input_delay {*}$pkt -max [expr {0.40 * 8.0}] -add_delay $test_pins
  set_input_delay {*}$pkt -min 0.0 -add_delay $test_pins
  set_input_delay {*}$fabric -max [expr {0.40 * 10.0}] -add_delay $test_pins
  set_input_delay {*}$fabric -min 0.0 -add_delay $test_pins
  # The test pins are static in every mode, so each clock's budget stands for paths into
  # its own domain only. Timed from the late clk_dsp leaves into the other domains, they
  # would fill the packet and fabric sides with repair buffers.
  foreach launch {clk_dsp clk_pkt hclk} {
    foreach capture {clk_dsp clk_pkt hclk} {
      if {$launch ne $capture} {
        set_false_path -from [get_clocks $launch] -through $test_pins -to [get_clocks $capture]
      }
    }
  }
}

# Resets
# rst_dsp_n and rst_pkt_n assert asynchronously and release through synchronizers in the
# top, so each path from them is bounded to one period of its clock, and hold is left to
# the synchronizers.
set_max_delay 7.407 -ignore_clock_latency -from [get_ports rst_dsp_n]
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_pkt_n]
# No hold relation exists between an asynchronous reset pin and the clocks
set_false_path -hold -from [get_ports {rst_dsp_n rst_pkt_n}]

# hresetn is released on an hclk edge within the AHB-Lite input budget, and the AHB slave's
# address-phase and response registers take it directly, so recovery and removal are timed
# there against hclk like any other AHB input.
set_input_delay {*}$fabric -max 5.0 [get_ports hresetn]
set_input_delay {*}$fabric -min 0.0 [get_ports hresetn]
# Its synchronizers on clk_dsp (the bridge's and the answer's) take it asynchronously, so
# those paths are bounded to one hclk period and hold is left to the synchronizers.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_ports hresetn] -to [get_clocks clk_dsp]

# Crossings
# The three clocks are asynchronous. Gray pointers, handshake data and synchronized
# levels cross between them: each path is bounded to the shorter period of its pair,
# so a Gray pointer never skews by a step, and hold is left to the synchronizers.
# hclk meets clk_dsp at the configuration bridge, and clk_pkt only where the AHB slave
# synchronizes the packet-side reset, so that one direction has a bound of its own.
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_max_delay 7.407 -ignore_clock_latency -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_clocks hclk]
# No hold relation exists between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks clk_pkt]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_dsp]
set_false_path -hold -from [get_clocks clk_dsp] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_pkt] -to [get_clocks hclk]
