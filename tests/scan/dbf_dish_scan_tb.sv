// Scan shift through the dish partition's stitched netlist
module dbf_dish_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_pattern #(.CHAINS(4)) u_pattern (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Shift mode: both clocks at 40 ns in phase, resets released, test_mode passes the pin resets
  dbf_dish dut (
    .clk_dsp     (clk),
    .clk_pkt     (clk),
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
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
