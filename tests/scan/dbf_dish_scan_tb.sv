// Scan shift through the dish partition's stitched netlist
module dbf_dish_scan_tb;

  logic       clk_dsp;
  logic       clk_pkt;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_program #(.CHAINS(4)) u_program (
    .clk_dsp  (clk_dsp),
    .clk_pkt  (clk_pkt),
    .hclk     (),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Resets released and test_mode passing the pin resets
  dbf_dish dut (
    .clk_dsp     (clk_dsp),
    .clk_pkt     (clk_pkt),
    .rst_dsp_n   (1'b1),
    .rst_pkt_n   (1'b1),
    .in_tdata    (64'd0),
    .in_tkeep    (8'd0),
    .in_tlast    (1'b0),
    .in_tvalid   (1'b0),
    .in_tready   (),
    .time_sample (32'd0),
    .time_phase  (1'b0),
    .time_swap   (1'b0),
    .cfg_req     (1'b0),
    .cfg_we      (1'b0),
    .cfg_addr    (10'd0),
    .cfg_wdata   (32'd0),
    .cfg_ack     (),
    .cfg_rdata   (),
    .ctl_present (1'b0),
    .ctl_idle    (),
    .wt_valid    (1'b0),
    .wt_sel      (2'd0),
    .wt_data     (32'd0),
    .sum_valid   (),
    .sum_beam0_i (),
    .sum_beam0_q (),
    .sum_beam1_i (),
    .sum_beam1_q (),
    .tap_valid   (),
    .tap_pol     (),
    .tap_data    (),
    .scan_en     (scan_en),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
