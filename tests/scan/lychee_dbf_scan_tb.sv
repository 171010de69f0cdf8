// Scan shift and capture through the top's stitched netlist and its four partitions
module lychee_dbf_scan_tb;

  logic       clk_dsp;
  logic       clk_pkt;
  logic       hclk;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  scan_program #(.CHAINS(8)) u_program (
    .clk_dsp  (clk_dsp),
    .clk_pkt  (clk_pkt),
    .hclk     (hclk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Resets released and test_mode passing the pin resets, in shift and capture alike
  lychee_dbf dut (
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (1'b1),
    .clk_pkt        (clk_pkt),
    .rst_pkt_n      (1'b1),
    .hclk           (hclk),
    .hresetn        (1'b1),
    .s0_axis_tdata  (64'd0),
    .s0_axis_tkeep  (8'd0),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (),
    .s1_axis_tdata  (64'd0),
    .s1_axis_tkeep  (8'd0),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (),
    .s2_axis_tdata  (64'd0),
    .s2_axis_tkeep  (8'd0),
    .s2_axis_tlast  (1'b0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tready (),
    .s3_axis_tdata  (64'd0),
    .s3_axis_tkeep  (8'd0),
    .s3_axis_tlast  (1'b0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tready (),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tlast   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (32'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd0),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hrdata     (),
    .ahb_hresp      (),
    .scan_en        (scan_en),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
