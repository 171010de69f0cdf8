`timescale 1ns / 1ps

// Four-state reset of the top: no control output unknown once reset has acted
module lychee_dbf_xprop_tb;

  // Minimum reset assertion in func (Interface specification, section Resets)
  localparam realtime RESET_NS = 320.0;

  // Idle time after release, about 400 hclk cycles
  localparam realtime IDLE_NS = 4000.0;

  localparam realtime SAMPLE_NS = 0.25;

  logic clk_dsp = 1'b0;
  logic clk_pkt = 1'b0;
  logic hclk = 1'b0;
  logic rst_dsp_n = 1'b0;
  logic rst_pkt_n = 1'b0;
  logic hresetn = 1'b0;

  logic [3:0]  s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic [7:0]  m_axis_tkeep;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [7:0]  scan_out;

  // Clocks at their functional periods, started out of phase
  initial begin
    #1.3;
    forever #(7.407 / 2) clk_dsp = ~clk_dsp;
  end

  initial begin
    #2.9;
    forever #4.0 clk_pkt = ~clk_pkt;
  end

  initial begin
    #0.7;
    forever #5.0 hclk = ~hclk;
  end

  // Idle inputs: no beats offered, the output bus ready, no AHB transfer, scan off
  lychee_dbf dut (
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_n),
    .clk_pkt        (clk_pkt),
    .rst_pkt_n      (rst_pkt_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .s0_axis_tdata  (64'd0),
    .s0_axis_tkeep  (8'd0),
    .s0_axis_tlast  (1'b0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tready (s_axis_tready[0]),
    .s1_axis_tdata  (64'd0),
    .s1_axis_tkeep  (8'd0),
    .s1_axis_tlast  (1'b0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tready (s_axis_tready[1]),
    .s2_axis_tdata  (64'd0),
    .s2_axis_tkeep  (8'd0),
    .s2_axis_tlast  (1'b0),
    .s2_axis_tvalid (1'b0),
    .s2_axis_tready (s_axis_tready[2]),
    .s3_axis_tdata  (64'd0),
    .s3_axis_tkeep  (8'd0),
    .s3_axis_tlast  (1'b0),
    .s3_axis_tvalid (1'b0),
    .s3_axis_tready (s_axis_tready[3]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (32'd0),
    .ahb_htrans     (2'd0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'd2),
    .ahb_hburst     (3'd0),
    .ahb_hprot      (4'd0),
    .ahb_hmastlock  (1'b0),
    .ahb_hwdata     (32'd0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Control outputs, and the output data while it is valid
  int samples;
  int unknown;
  int unknown_samples [string];
  realtime first_unknown [string];
  realtime last_unknown [string];

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      unknown++;
      if (!unknown_samples.exists(name)) begin
        unknown_samples[name] = 0;
        first_unknown[name] = $realtime;
        $error("XPROP %s is unknown at %0.2f ns", name, $realtime);
      end
      unknown_samples[name]++;
      last_unknown[name] = $realtime;
    end
  endtask

  task automatic check_outputs;
    samples++;
    expect_known("s_axis_tready[3:0]", 64'(s_axis_tready));
    expect_known("m_axis_tvalid", 64'(m_axis_tvalid));
    expect_known("m_axis_tlast", 64'(m_axis_tlast));
    expect_known("m_axis_tkeep", 64'(m_axis_tkeep));
    expect_known("ahb_hreadyout", 64'(ahb_hreadyout));
    expect_known("ahb_hresp", 64'(ahb_hresp));
    expect_known("scan_out", 64'(scan_out));
    if (m_axis_tvalid === 1'b1) begin
      expect_known("m_axis_tdata", m_axis_tdata);
    end
  endtask

  initial begin
    samples = 0;
    unknown = 0;
    #(RESET_NS);

    // From here on reset has acted: check through the release and the idle time
    fork
      forever begin
        check_outputs();
        #(SAMPLE_NS);
      end
      begin
        #0.6 rst_dsp_n = 1'b1;
        #1.7 rst_pkt_n = 1'b1;
        #2.3 hresetn = 1'b1;
      end
    join_none
    #(IDLE_NS);

    $display("XPROP outputs: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, m_axis_tkeep %h, ahb_hreadyout %b, ahb_hresp %b, scan_out %h",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, ahb_hreadyout, ahb_hresp, scan_out);
    foreach (unknown_samples[name]) begin
      $display("XPROP %s unknown in %0d samples, from %0.2f to %0.2f ns",
               name, unknown_samples[name], first_unknown[name], last_unknown[name]);
    end
    if (samples < 1000) begin
      $error("XPROP only %0d samples taken", samples);
    end
    if (unknown == 0 && samples >= 1000) begin
      $display("XPROP PASS %0d samples from %0.0f ns to %0.0f ns, none unknown", samples, RESET_NS, $realtime);
    end else begin
      $display("XPROP FAIL %0d unknown of %0d samples", unknown, samples);
    end
    $finish;
  end

endmodule
