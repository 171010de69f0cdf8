// LYCHEE-DBF top: four dish partitions, the beam hub and LMS engine, the beam packer and egress,
// the AHB-Lite register path and the control logic with its six regional clock gates.
// The core clock reaches each partition, the LMS engine with the pilot stores, and the packer
// through its own gate, and every enable is a register in the control logic. Resets of the three
// domains are released in the top and passed to the partitions pipelined. Scan chains are
// stitched by the flow, so the scan outputs are tied to zero here.
module lychee_dbf (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        clk_pkt,
  input  logic        rst_pkt_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic [63:0] s0_axis_tdata,
  input  logic [7:0]  s0_axis_tkeep,
  input  logic        s0_axis_tlast,
  input  logic        s0_axis_tvalid,
  output logic        s0_axis_tready,
  input  logic [63:0] s1_axis_tdata,
  input  logic [7:0]  s1_axis_tkeep,
  input  logic        s1_axis_tlast,
  input  logic        s1_axis_tvalid,
  output logic        s1_axis_tready,
  input  logic [63:0] s2_axis_tdata,
  input  logic [7:0]  s2_axis_tkeep,
  input  logic        s2_axis_tlast,
  input  logic        s2_axis_tvalid,
  output logic        s2_axis_tready,
  input  logic [63:0] s3_axis_tdata,
  input  logic [7:0]  s3_axis_tkeep,
  input  logic        s3_axis_tlast,
  input  logic        s3_axis_tvalid,
  output logic        s3_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        ahb_hsel,
  // Bits above the block's window are decoded by the fabric, and burst, protection and lock
  // information does not change how a register access is carried out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_haddr,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Resets
  logic             dsp_rst_n;
  logic             ahb_rst_n;
  // The AHB side samples these resets through synchronizers to see the core side and the
  // packet side in reset
  /* verilator lint_off SYNCASYNCNET */
  logic             pkt_rst_n;
  logic             bridge_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             answer_rst_n;
  logic [3:0]       dish_dsp_rst_n;
  logic [3:0]       dish_pkt_rst_n;
  logic             lms_rst_n;
  logic             pack_rst_n;
  logic             release_hold;
  logic             pkt_partner_reset;
  logic             pkt_reset_seen;

  // Gated clocks
  logic [3:0]       gate_dish;
  logic             gate_lms;
  logic             gate_pack;
  logic [3:0]       clk_dish;
  logic             clk_lms;
  logic             clk_pack;

  // Register access
  logic             req_toggle;
  logic [12:0]      req_addr;
  logic             req_write;
  logic [31:0]      req_wdata;
  logic             ack_toggle;
  logic [31:0]      ack_rdata;
  logic             ack_error;
  logic             ctl_req;
  logic             ctl_ack;
  logic [31:0]      ctl_rdata;
  logic             lms_req;
  logic             lms_ack;
  logic             lms_err;
  logic [31:0]      lms_rdata;
  logic [3:0]       dish_req;
  logic [3:0]       dish_ack;
  logic [3:0][31:0] dish_rdata;
  logic             target_we;
  logic [9:0]       target_addr;
  logic [31:0]      target_wdata;
  logic             lms_access;
  logic [3:0]       dish_access;

  // Control
  logic [31:0]      time_sample;
  logic [3:0][31:0] dish_time;
  logic             time_phase;
  logic             time_swap;
  logic             time_window;
  logic             time_round;
  logic [31:0]      frame_time;
  logic [31:0]      frame_seconds;
  logic [31:0]      frame_count;
  logic [3:0]       dish_present;
  logic [3:0]       dish_unmasked;
  logic [3:0]       dish_idle;
  logic [3:0]       weight_load_req;
  logic [3:0]       weight_load_ack;
  logic [3:0]       mu;
  logic             pilot_enable;
  logic             output_enable;
  logic [31:0]      beam0_id;
  logic [31:0]      beam1_id;
  logic [23:0]      class_oui;
  logic             lms_busy;

  // Dish buses
  logic [3:0][63:0] in_tdata;
  logic [3:0][7:0]  in_tkeep;
  logic [3:0]       in_tlast;
  logic [3:0]       in_tvalid;
  logic [3:0]       in_tready;
  logic [3:0]       wt_valid;
  logic [1:0]       wt_sel;
  logic [31:0]      wt_data;
  logic [3:0]       sum_valid;
  logic [3:0][23:0] sum_beam0_i;
  logic [3:0][23:0] sum_beam0_q;
  logic [3:0][23:0] sum_beam1_i;
  logic [3:0][23:0] sum_beam1_q;
  logic [3:0]       tap_valid;
  logic [3:0]       tap_pol;
  logic [3:0][31:0] tap_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][3:0]  dish_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  // Hub, pilots and LMS
  logic [31:0]      pilot0_data;
  logic [31:0]      pilot1_data;
  logic             beam_valid;
  logic [31:0]      beam_time;
  logic [31:0]      beam0_data;
  logic [31:0]      beam1_data;
  logic             error_valid;
  logic [33:0]      error0;
  logic [33:0]      error1;
  logic             error_map;
  logic             error_round;
  logic             pilot_req;
  logic             pilot_we;
  logic             pilot_set;
  logic [7:0]       pilot_index;
  logic [31:0]      pilot_wdata;
  logic             pilot_ack;
  logic [31:0]      pilot_rdata;

  // Beam output
  logic             beam0_write_en;
  logic [7:0]       beam0_write_addr;
  logic [31:0]      beam0_write_data;
  logic             beam1_write_en;
  logic [7:0]       beam1_write_addr;
  logic [31:0]      beam1_write_data;
  logic             beam0_read_en;
  logic [7:0]       beam0_read_addr;
  logic [31:0]      beam0_read_data;
  logic             beam1_read_en;
  logic [7:0]       beam1_read_addr;
  logic [31:0]      beam1_read_data;
  logic [8:0]       write_gray0;
  logic [8:0]       write_gray1;
  logic [8:0]       read_gray0;
  logic [8:0]       read_gray1;
  logic             desc_toggle;
  logic [31:0]      desc_seconds;
  logic [31:0]      desc_fraction;
  logic [3:0]       desc_number0;
  logic [3:0]       desc_number1;
  logic [1:0]       desc_valid;
  logic             desc_discard;
  logic [31:0]      desc_id0;
  logic [31:0]      desc_id1;
  logic [23:0]      desc_oui;
  logic             desc_ack;
  logic             egress_ready;
  logic             pack_cleared;
  logic             pack_active;
  logic [15:0]      pack_sent0;
  logic [15:0]      pack_sent1;
  logic [15:0]      pack_drop0;
  logic [15:0]      pack_drop1;

  assign scan_out = 8'd0;

  // Reset release
  top_reset u_reset (
    .clk_dsp           (clk_dsp),
    .clk_pkt           (clk_pkt),
    .hclk              (hclk),
    .rst_dsp_n         (rst_dsp_n),
    .rst_pkt_n         (rst_pkt_n),
    .hresetn           (hresetn),
    .test_mode         (test_mode),
    .dsp_rst_n         (dsp_rst_n),
    .pkt_rst_n         (pkt_rst_n),
    .ahb_rst_n         (ahb_rst_n),
    .bridge_rst_n      (bridge_rst_n),
    .answer_rst_n      (answer_rst_n),
    .dish_dsp_rst_n    (dish_dsp_rst_n),
    .dish_pkt_rst_n    (dish_pkt_rst_n),
    .lms_rst_n         (lms_rst_n),
    .pack_rst_n        (pack_rst_n),
    .release_hold      (release_hold),
    .pkt_partner_reset (pkt_partner_reset),
    .pkt_reset_seen    (pkt_reset_seen)
  );

  // Regional clock gates
  clock_gate u_cg_dish0 (
    .clk       (clk_dsp),
    .enable    (gate_dish[0]),
    .scan_en   (scan_en),
    .gated_clk (clk_dish[0])
  );

  clock_gate u_cg_dish1 (
    .clk       (clk_dsp),
    .enable    (gate_dish[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_dish[1])
  );

  clock_gate u_cg_dish2 (
    .clk       (clk_dsp),
    .enable    (gate_dish[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_dish[2])
  );

  clock_gate u_cg_dish3 (
    .clk       (clk_dsp),
    .enable    (gate_dish[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_dish[3])
  );

  clock_gate u_cg_lms (
    .clk       (clk_dsp),
    .enable    (gate_lms),
    .scan_en   (scan_en),
    .gated_clk (clk_lms)
  );

  clock_gate u_cg_pack (
    .clk       (clk_dsp),
    .enable    (gate_pack),
    .scan_en   (scan_en),
    .gated_clk (clk_pack)
  );

  // Register access
  ahb_slave u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_rst_n     (ahb_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr[14:0]),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error),
    .bridge_rst_n  (bridge_rst_n),
    .pkt_rst_n     (pkt_rst_n)
  );

  cfg_bridge u_bridge (
    .clk_dsp      (clk_dsp),
    .dsp_rst_n    (dsp_rst_n),
    .bridge_rst_n (bridge_rst_n),
    .answer_rst_n (answer_rst_n),
    .pkt_reset    (pkt_reset_seen),
    .req_toggle   (req_toggle),
    .req_addr     (req_addr),
    .req_write    (req_write),
    .req_wdata    (req_wdata),
    .ack_toggle   (ack_toggle),
    .ack_rdata    (ack_rdata),
    .ack_error    (ack_error),
    .ctl_req      (ctl_req),
    .lms_req      (lms_req),
    .dish_req     (dish_req),
    .target_we    (target_we),
    .target_addr  (target_addr),
    .target_wdata (target_wdata),
    .ctl_ack      (ctl_ack),
    .ctl_rdata    (ctl_rdata),
    .lms_ack      (lms_ack),
    .lms_rdata    (lms_rdata),
    .lms_err      (lms_err),
    .dish_ack     (dish_ack),
    .dish_rdata   (dish_rdata),
    .lms_access   (lms_access),
    .dish_access  (dish_access)
  );

  // Control
  top_control u_control (
    .clk_dsp           (clk_dsp),
    .rst_n             (dsp_rst_n),
    .ctl_req           (ctl_req),
    .ctl_we            (target_we),
    .ctl_addr          (target_addr[5:0]),
    .ctl_wdata         (target_wdata),
    .ctl_ack           (ctl_ack),
    .ctl_rdata         (ctl_rdata),
    .release_hold      (release_hold),
    .pkt_partner_reset (pkt_partner_reset),
    .lms_busy          (lms_busy),
    .lms_access        (lms_access),
    .dish_access       (dish_access),
    .dish_idle         (dish_idle),
    .weight_load_ack   (weight_load_ack),
    .pack_active       (pack_active),
    .pack_sent0        (pack_sent0),
    .pack_sent1        (pack_sent1),
    .pack_drop0        (pack_drop0),
    .pack_drop1        (pack_drop1),
    .time_sample       (time_sample),
    .dish_time         (dish_time),
    .time_phase        (time_phase),
    .time_swap         (time_swap),
    .time_window       (time_window),
    .time_round        (time_round),
    .frame_time        (frame_time),
    .frame_seconds     (frame_seconds),
    .frame_count       (frame_count),
    .dish_present      (dish_present),
    .dish_unmasked     (dish_unmasked),
    .weight_load_req   (weight_load_req),
    .mu                (mu),
    .pilot_enable      (pilot_enable),
    .output_enable     (output_enable),
    .beam0_id          (beam0_id),
    .beam1_id          (beam1_id),
    .class_oui         (class_oui),
    .gate_dish         (gate_dish),
    .gate_lms          (gate_lms),
    .gate_pack         (gate_pack)
  );

  // Dish input stages
  top_ingress u_ingress0 (
    .clk_pkt       (clk_pkt),
    .rst_pkt_n     (pkt_rst_n),
    .s_axis_tdata  (s0_axis_tdata),
    .s_axis_tkeep  (s0_axis_tkeep),
    .s_axis_tlast  (s0_axis_tlast),
    .s_axis_tvalid (s0_axis_tvalid),
    .s_axis_tready (s0_axis_tready),
    .in_tdata      (in_tdata[0]),
    .in_tkeep      (in_tkeep[0]),
    .in_tlast      (in_tlast[0]),
    .in_tvalid     (in_tvalid[0]),
    .in_tready     (in_tready[0])
  );

  top_ingress u_ingress1 (
    .clk_pkt       (clk_pkt),
    .rst_pkt_n     (pkt_rst_n),
    .s_axis_tdata  (s1_axis_tdata),
    .s_axis_tkeep  (s1_axis_tkeep),
    .s_axis_tlast  (s1_axis_tlast),
    .s_axis_tvalid (s1_axis_tvalid),
    .s_axis_tready (s1_axis_tready),
    .in_tdata      (in_tdata[1]),
    .in_tkeep      (in_tkeep[1]),
    .in_tlast      (in_tlast[1]),
    .in_tvalid     (in_tvalid[1]),
    .in_tready     (in_tready[1])
  );

  top_ingress u_ingress2 (
    .clk_pkt       (clk_pkt),
    .rst_pkt_n     (pkt_rst_n),
    .s_axis_tdata  (s2_axis_tdata),
    .s_axis_tkeep  (s2_axis_tkeep),
    .s_axis_tlast  (s2_axis_tlast),
    .s_axis_tvalid (s2_axis_tvalid),
    .s_axis_tready (s2_axis_tready),
    .in_tdata      (in_tdata[2]),
    .in_tkeep      (in_tkeep[2]),
    .in_tlast      (in_tlast[2]),
    .in_tvalid     (in_tvalid[2]),
    .in_tready     (in_tready[2])
  );

  top_ingress u_ingress3 (
    .clk_pkt       (clk_pkt),
    .rst_pkt_n     (pkt_rst_n),
    .s_axis_tdata  (s3_axis_tdata),
    .s_axis_tkeep  (s3_axis_tkeep),
    .s_axis_tlast  (s3_axis_tlast),
    .s_axis_tvalid (s3_axis_tvalid),
    .s_axis_tready (s3_axis_tready),
    .in_tdata      (in_tdata[3]),
    .in_tkeep      (in_tkeep[3]),
    .in_tlast      (in_tlast[3]),
    .in_tvalid     (in_tvalid[3]),
    .in_tready     (in_tready[3])
  );

  // Dish partitions
  dbf_dish u_dish0 (
    .clk_dsp     (clk_dish[0]),
    .clk_pkt     (clk_pkt),
    .rst_dsp_n   (dish_dsp_rst_n[0]),
    .rst_pkt_n   (dish_pkt_rst_n[0]),
    .in_tdata    (in_tdata[0]),
    .in_tkeep    (in_tkeep[0]),
    .in_tlast    (in_tlast[0]),
    .in_tvalid   (in_tvalid[0]),
    .in_tready   (in_tready[0]),
    .time_sample (dish_time[0]),
    .time_phase  (time_phase),
    .time_swap   (time_swap),
    .cfg_req     (dish_req[0]),
    .cfg_we      (target_we),
    .cfg_addr    (target_addr),
    .cfg_wdata   (target_wdata),
    .cfg_ack     (dish_ack[0]),
    .cfg_rdata   (dish_rdata[0]),
    .ctl_present (dish_present[0]),
    .ctl_idle    (dish_idle[0]),
    .wt_valid    (wt_valid[0]),
    .wt_sel      (wt_sel),
    .wt_data     (wt_data),
    .sum_valid   (sum_valid[0]),
    .sum_beam0_i (sum_beam0_i[0]),
    .sum_beam0_q (sum_beam0_q[0]),
    .sum_beam1_i (sum_beam1_i[0]),
    .sum_beam1_q (sum_beam1_q[0]),
    .tap_valid   (tap_valid[0]),
    .tap_pol     (tap_pol[0]),
    .tap_data    (tap_data[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (dish_scan_out[0])
  );

  dbf_dish u_dish1 (
    .clk_dsp     (clk_dish[1]),
    .clk_pkt     (clk_pkt),
    .rst_dsp_n   (dish_dsp_rst_n[1]),
    .rst_pkt_n   (dish_pkt_rst_n[1]),
    .in_tdata    (in_tdata[1]),
    .in_tkeep    (in_tkeep[1]),
    .in_tlast    (in_tlast[1]),
    .in_tvalid   (in_tvalid[1]),
    .in_tready   (in_tready[1]),
    .time_sample (dish_time[1]),
    .time_phase  (time_phase),
    .time_swap   (time_swap),
    .cfg_req     (dish_req[1]),
    .cfg_we      (target_we),
    .cfg_addr    (target_addr),
    .cfg_wdata   (target_wdata),
    .cfg_ack     (dish_ack[1]),
    .cfg_rdata   (dish_rdata[1]),
    .ctl_present (dish_present[1]),
    .ctl_idle    (dish_idle[1]),
    .wt_valid    (wt_valid[1]),
    .wt_sel      (wt_sel),
    .wt_data     (wt_data),
    .sum_valid   (sum_valid[1]),
    .sum_beam0_i (sum_beam0_i[1]),
    .sum_beam0_q (sum_beam0_q[1]),
    .sum_beam1_i (sum_beam1_i[1]),
    .sum_beam1_q (sum_beam1_q[1]),
    .tap_valid   (tap_valid[1]),
    .tap_pol     (tap_pol[1]),
    .tap_data    (tap_data[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (dish_scan_out[1])
  );

  dbf_dish u_dish2 (
    .clk_dsp     (clk_dish[2]),
    .clk_pkt     (clk_pkt),
    .rst_dsp_n   (dish_dsp_rst_n[2]),
    .rst_pkt_n   (dish_pkt_rst_n[2]),
    .in_tdata    (in_tdata[2]),
    .in_tkeep    (in_tkeep[2]),
    .in_tlast    (in_tlast[2]),
    .in_tvalid   (in_tvalid[2]),
    .in_tready   (in_tready[2]),
    .time_sample (dish_time[2]),
    .time_phase  (time_phase),
    .time_swap   (time_swap),
    .cfg_req     (dish_req[2]),
    .cfg_we      (target_we),
    .cfg_addr    (target_addr),
    .cfg_wdata   (target_wdata),
    .cfg_ack     (dish_ack[2]),
    .cfg_rdata   (dish_rdata[2]),
    .ctl_present (dish_present[2]),
    .ctl_idle    (dish_idle[2]),
    .wt_valid    (wt_valid[2]),
    .wt_sel      (wt_sel),
    .wt_data     (wt_data),
    .sum_valid   (sum_valid[2]),
    .sum_beam0_i (sum_beam0_i[2]),
    .sum_beam0_q (sum_beam0_q[2]),
    .sum_beam1_i (sum_beam1_i[2]),
    .sum_beam1_q (sum_beam1_q[2]),
    .tap_valid   (tap_valid[2]),
    .tap_pol     (tap_pol[2]),
    .tap_data    (tap_data[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (dish_scan_out[2])
  );

  dbf_dish u_dish3 (
    .clk_dsp     (clk_dish[3]),
    .clk_pkt     (clk_pkt),
    .rst_dsp_n   (dish_dsp_rst_n[3]),
    .rst_pkt_n   (dish_pkt_rst_n[3]),
    .in_tdata    (in_tdata[3]),
    .in_tkeep    (in_tkeep[3]),
    .in_tlast    (in_tlast[3]),
    .in_tvalid   (in_tvalid[3]),
    .in_tready   (in_tready[3]),
    .time_sample (dish_time[3]),
    .time_phase  (time_phase),
    .time_swap   (time_swap),
    .cfg_req     (dish_req[3]),
    .cfg_we      (target_we),
    .cfg_addr    (target_addr),
    .cfg_wdata   (target_wdata),
    .cfg_ack     (dish_ack[3]),
    .cfg_rdata   (dish_rdata[3]),
    .ctl_present (dish_present[3]),
    .ctl_idle    (dish_idle[3]),
    .wt_valid    (wt_valid[3]),
    .wt_sel      (wt_sel),
    .wt_data     (wt_data),
    .sum_valid   (sum_valid[3]),
    .sum_beam0_i (sum_beam0_i[3]),
    .sum_beam0_q (sum_beam0_q[3]),
    .sum_beam1_i (sum_beam1_i[3]),
    .sum_beam1_q (sum_beam1_q[3]),
    .tap_valid   (tap_valid[3]),
    .tap_pol     (tap_pol[3]),
    .tap_data    (tap_data[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (4'd0),
    .scan_out    (dish_scan_out[3])
  );

  // Beam sums and errors
  hub u_hub (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (dsp_rst_n),
    .time_sample   (time_sample),
    .time_phase    (time_phase),
    .time_swap     (time_swap),
    .time_window   (time_window),
    .time_round    (time_round),
    .sum_valid     (sum_valid),
    .sum_beam0_i   (sum_beam0_i),
    .sum_beam0_q   (sum_beam0_q),
    .sum_beam1_i   (sum_beam1_i),
    .sum_beam1_q   (sum_beam1_q),
    .dish_unmasked (dish_unmasked),
    .pilot0_data   (pilot0_data),
    .pilot1_data   (pilot1_data),
    .beam_valid    (beam_valid),
    .beam_time     (beam_time),
    .beam0_data    (beam0_data),
    .beam1_data    (beam1_data),
    .error_valid   (error_valid),
    .error0        (error0),
    .error1        (error1),
    .error_map     (error_map),
    .error_round   (error_round)
  );

  pilot_store u_pilot (
    .clk_lms         (clk_lms),
    .rst_dsp_n       (lms_rst_n),
    .test_mode       (test_mode),
    .time_sample_low (time_sample[7:0]),
    .time_phase      (time_phase),
    .pilot_req       (pilot_req),
    .pilot_we        (pilot_we),
    .pilot_set       (pilot_set),
    .pilot_index     (pilot_index),
    .pilot_wdata     (pilot_wdata),
    .pilot_ack       (pilot_ack),
    .pilot_rdata     (pilot_rdata),
    .pilot0_data     (pilot0_data),
    .pilot1_data     (pilot1_data)
  );

  lms_engine u_lms (
    .clk_lms         (clk_lms),
    .rst_dsp_n       (lms_rst_n),
    .test_mode       (test_mode),
    .time_phase      (time_phase),
    .time_round      (time_round),
    .dish_present    (dish_present),
    .mu              (mu),
    .pilot_enable    (pilot_enable),
    .tap_valid       (tap_valid),
    .tap_pol         (tap_pol),
    .tap_data        (tap_data),
    .error_valid     (error_valid),
    .error0          (error0),
    .error1          (error1),
    .error_map       (error_map),
    .error_round     (error_round),
    .wt_valid        (wt_valid),
    .wt_sel          (wt_sel),
    .wt_data         (wt_data),
    .weight_load_req (weight_load_req),
    .weight_load_ack (weight_load_ack),
    .cfg_req         (lms_req),
    .cfg_we          (target_we),
    .cfg_addr        (target_addr),
    .cfg_wdata       (target_wdata),
    .cfg_ack         (lms_ack),
    .cfg_err         (lms_err),
    .cfg_rdata       (lms_rdata),
    .pilot_req       (pilot_req),
    .pilot_we        (pilot_we),
    .pilot_set       (pilot_set),
    .pilot_index     (pilot_index),
    .pilot_wdata     (pilot_wdata),
    .pilot_ack       (pilot_ack),
    .pilot_rdata     (pilot_rdata),
    .lms_busy        (lms_busy)
  );

  // Beam packer and buffers
  packer u_packer (
    .clk              (clk_pack),
    .rst_n            (pack_rst_n),
    .beam_valid       (beam_valid),
    .beam_time        (beam_time),
    .beam0_data       (beam0_data),
    .beam1_data       (beam1_data),
    .frame_time       (frame_time),
    .frame_seconds    (frame_seconds),
    .frame_count      (frame_count),
    .output_enable    (output_enable),
    .beam0_id         (beam0_id),
    .beam1_id         (beam1_id),
    .class_oui        (class_oui),
    .beam0_write_en   (beam0_write_en),
    .beam0_write_addr (beam0_write_addr),
    .beam0_write_data (beam0_write_data),
    .beam1_write_en   (beam1_write_en),
    .beam1_write_addr (beam1_write_addr),
    .beam1_write_data (beam1_write_data),
    .write_gray0      (write_gray0),
    .write_gray1      (write_gray1),
    .read_gray0       (read_gray0),
    .read_gray1       (read_gray1),
    .desc_toggle      (desc_toggle),
    .desc_seconds     (desc_seconds),
    .desc_fraction    (desc_fraction),
    .desc_number0     (desc_number0),
    .desc_number1     (desc_number1),
    .desc_valid       (desc_valid),
    .desc_discard     (desc_discard),
    .desc_id0         (desc_id0),
    .desc_id1         (desc_id1),
    .desc_oui         (desc_oui),
    .desc_ack         (desc_ack),
    .egress_ready     (egress_ready),
    .cleared          (pack_cleared),
    .active           (pack_active),
    .drop0            (pack_drop0),
    .drop1            (pack_drop1)
  );

  sram_2p_256x32 u_beam0 (
    .write_clk  (clk_pack),
    .write_en   (beam0_write_en),
    .write_addr (beam0_write_addr),
    .write_data (beam0_write_data),
    .read_clk   (clk_pkt),
    .read_en    (beam0_read_en),
    .read_addr  (beam0_read_addr),
    .read_data  (beam0_read_data)
  );

  sram_2p_256x32 u_beam1 (
    .write_clk  (clk_pack),
    .write_en   (beam1_write_en),
    .write_addr (beam1_write_addr),
    .write_data (beam1_write_data),
    .read_clk   (clk_pkt),
    .read_en    (beam1_read_en),
    .read_addr  (beam1_read_addr),
    .read_data  (beam1_read_data)
  );

  // Beam output
  egress u_egress (
    .clk_pkt         (clk_pkt),
    .rst_n           (pkt_rst_n),
    .clk_dsp         (clk_dsp),
    .dsp_rst_n       (dsp_rst_n),
    .beam0_read_en   (beam0_read_en),
    .beam0_read_addr (beam0_read_addr),
    .beam0_read_data (beam0_read_data),
    .beam1_read_en   (beam1_read_en),
    .beam1_read_addr (beam1_read_addr),
    .beam1_read_data (beam1_read_data),
    .write_gray0     (write_gray0),
    .write_gray1     (write_gray1),
    .read_gray0      (read_gray0),
    .read_gray1      (read_gray1),
    .desc_toggle     (desc_toggle),
    .desc_seconds    (desc_seconds),
    .desc_fraction   (desc_fraction),
    .desc_number0    (desc_number0),
    .desc_number1    (desc_number1),
    .desc_valid      (desc_valid),
    .desc_discard    (desc_discard),
    .desc_id0        (desc_id0),
    .desc_id1        (desc_id1),
    .desc_oui        (desc_oui),
    .desc_ack        (desc_ack),
    .pack_cleared    (pack_cleared),
    .ready           (egress_ready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .sent0           (pack_sent0),
    .sent1           (pack_sent1)
  );

endmodule
