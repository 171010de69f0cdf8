// Dish partition: one dish's ingress, alignment, fractional delay and beam weighting.
// The packet side writes each polarization into its own alignment buffer on clk_pkt. On
// clk_dsp the reader fetches both polarizations at the common sample time less the dish
// delay, the FIR applies the fractional delay from the phase table, and the weighting forms
// both beams' partial sums. The scan chains are stitched by the flow.
module dbf_dish #(
  parameter int TAPS = 2
) (
  input  logic        clk_dsp,
  input  logic        clk_pkt,
  input  logic        rst_dsp_n,
  input  logic        rst_pkt_n,

  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tkeep,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  input  logic [31:0] time_sample,
  input  logic        time_phase,
  input  logic        time_swap,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        ctl_present,
  output logic        ctl_idle,

  input  logic        wt_valid,
  input  logic [1:0]  wt_sel,
  input  logic [31:0] wt_data,

  output logic        sum_valid,
  output logic [23:0] sum_beam0_i,
  output logic [23:0] sum_beam0_q,
  output logic [23:0] sum_beam1_i,
  output logic [23:0] sum_beam1_q,

  output logic        tap_valid,
  output logic        tap_pol,
  output logic [31:0] tap_data,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic dsp_reset_stage;
  logic pkt_reset_stage;
  logic dsp_rst_n;
  logic pkt_rst_n;

  logic        buffer0_write_en;
  logic [7:0]  buffer0_write_addr;
  logic [31:0] buffer0_write_data;
  logic        buffer1_write_en;
  logic [7:0]  buffer1_write_addr;
  logic [31:0] buffer1_write_data;
  logic        buffer0_read_en;
  logic [7:0]  buffer0_read_addr;
  logic [31:0] buffer0_read_data;
  logic        buffer1_read_en;
  logic [7:0]  buffer1_read_addr;
  logic [31:0] buffer1_read_data;

  logic        window0_valid;
  logic [31:0] window0_write_index;
  logic [31:0] window0_run_start;
  logic        window0_mature;
  logic        window1_valid;
  logic [31:0] window1_write_index;
  logic [31:0] window1_run_start;
  logic        window1_mature;

  logic [15:0] count_good;
  logic [15:0] count_bad;
  logic [15:0] count_order;
  logic [15:0] count_discard;
  logic [15:0] count_resync;
  logic [15:0] count_underrun;
  logic        snapshot_taken;
  logic        snapshot_live;

  logic        phase;
  logic [7:0]  table_row;
  logic [TAPS*16-1:0] row;
  logic        taps_valid;
  logic        taps_pol;
  logic [TAPS*32-1:0] taps;

  logic        delay_commit;
  logic [15:0] delay_int;
  logic [23:0] delay_frac;
  logic [24:0] delay_rate;
  logic [31:0] delay_now;
  logic        catch_up;

  logic        table_req;
  logic        table_we;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_ack;
  logic [31:0] table_rdata;

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  logic        unused_scan;

  // Local reset stages
  // The resets arrive released and pipelined from the top; one more stage here keeps the
  // release local. In test the pin reset passes straight through, as at the top.
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      dsp_reset_stage <= 1'b0;
    end else begin
      dsp_reset_stage <= 1'b1;
    end
  end

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      pkt_reset_stage <= 1'b0;
    end else begin
      pkt_reset_stage <= 1'b1;
    end
  end

  assign dsp_rst_n = test_mode ? rst_dsp_n : dsp_reset_stage;
  assign pkt_rst_n = test_mode ? rst_pkt_n : pkt_reset_stage;

  // Packet side
  dish_ingress u_ingress (
    .clk_pkt             (clk_pkt),
    .rst_pkt_n           (pkt_rst_n),
    .clk_dsp             (clk_dsp),
    .rst_dsp_n           (dsp_rst_n),
    .scan_en             (scan_en),
    .in_tdata            (in_tdata),
    .in_tkeep            (in_tkeep),
    .in_tlast            (in_tlast),
    .in_tvalid           (in_tvalid),
    .in_tready           (in_tready),
    .present             (ctl_present),
    .idle                (ctl_idle),
    .buffer0_write_en    (buffer0_write_en),
    .buffer0_write_addr  (buffer0_write_addr),
    .buffer0_write_data  (buffer0_write_data),
    .buffer1_write_en    (buffer1_write_en),
    .buffer1_write_addr  (buffer1_write_addr),
    .buffer1_write_data  (buffer1_write_data),
    .window0_valid       (window0_valid),
    .window0_write_index (window0_write_index),
    .window0_run_start   (window0_run_start),
    .window0_mature      (window0_mature),
    .window1_valid       (window1_valid),
    .window1_write_index (window1_write_index),
    .window1_run_start   (window1_run_start),
    .window1_mature      (window1_mature),
    .count_good          (count_good),
    .count_bad           (count_bad),
    .count_order         (count_order),
    .count_discard       (count_discard),
    .count_resync        (count_resync),
    .snapshot_taken      (snapshot_taken),
    .snapshot_live       (snapshot_live)
  );

  // Alignment buffers
  sram_2p_256x32 u_buffer0 (
    .write_clk  (clk_pkt),
    .write_en   (buffer0_write_en),
    .write_addr (buffer0_write_addr),
    .write_data (buffer0_write_data),
    .read_clk   (clk_dsp),
    .read_en    (buffer0_read_en),
    .read_addr  (buffer0_read_addr),
    .read_data  (buffer0_read_data)
  );

  sram_2p_256x32 u_buffer1 (
    .write_clk  (clk_pkt),
    .write_en   (buffer1_write_en),
    .write_addr (buffer1_write_addr),
    .write_data (buffer1_write_data),
    .read_clk   (clk_dsp),
    .read_en    (buffer1_read_en),
    .read_addr  (buffer1_read_addr),
    .read_data  (buffer1_read_data)
  );

  // Read side and delay
  dish_reader #(
    .TAPS (TAPS)
  ) u_reader (
    .clk                 (clk_dsp),
    .rst_n               (dsp_rst_n),
    .time_sample         (time_sample),
    .time_phase          (time_phase),
    .delay_commit        (delay_commit),
    .commit_int          (delay_int),
    .commit_frac         (delay_frac),
    .commit_rate         (delay_rate),
    .delay_now           (delay_now),
    .catch_up            (catch_up),
    .present             (ctl_present),
    .window0_valid       (window0_valid),
    .window0_write_index (window0_write_index),
    .window0_run_start   (window0_run_start),
    .window0_mature      (window0_mature),
    .window1_valid       (window1_valid),
    .window1_write_index (window1_write_index),
    .window1_run_start   (window1_run_start),
    .window1_mature      (window1_mature),
    .buffer0_read_en     (buffer0_read_en),
    .buffer0_read_addr   (buffer0_read_addr),
    .buffer0_read_data   (buffer0_read_data),
    .buffer1_read_en     (buffer1_read_en),
    .buffer1_read_addr   (buffer1_read_addr),
    .buffer1_read_data   (buffer1_read_data),
    .phase               (phase),
    .table_row           (table_row),
    .taps_valid          (taps_valid),
    .taps_pol            (taps_pol),
    .taps                (taps),
    .underrun_count      (count_underrun)
  );

  // Delay-phase table
  dish_phase_table #(
    .TAPS (TAPS)
  ) u_phase_table (
    .clk               (clk_dsp),
    .rst_n             (dsp_rst_n),
    .phase             (phase),
    .row_index         (table_row),
    .access_req        (table_req),
    .access_we         (table_we),
    .access_addr       (table_addr),
    .access_wdata      (table_wdata),
    .access_ack        (table_ack),
    .access_rdata      (table_rdata),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_addr       (memory_addr),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .row               (row)
  );

  sram_1p_256x64 u_table (
    .clk        (clk_dsp),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_addr),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  // Filter and weighting
  dish_fir #(
    .TAPS (TAPS)
  ) u_fir (
    .clk        (clk_dsp),
    .rst_n      (dsp_rst_n),
    .taps_valid (taps_valid),
    .taps_pol   (taps_pol),
    .taps       (taps),
    .row        (row),
    .tap_valid  (tap_valid),
    .tap_pol    (tap_pol),
    .tap_data   (tap_data)
  );

  dish_weighting u_weighting (
    .clk         (clk_dsp),
    .rst_n       (dsp_rst_n),
    .time_swap   (time_swap),
    .wt_valid    (wt_valid),
    .wt_sel      (wt_sel),
    .wt_data     (wt_data),
    .fir_valid   (tap_valid),
    .fir_pol     (tap_pol),
    .fir_data    (tap_data),
    .sum_valid   (sum_valid),
    .sum_beam0_i (sum_beam0_i),
    .sum_beam0_q (sum_beam0_q),
    .sum_beam1_i (sum_beam1_i),
    .sum_beam1_q (sum_beam1_q)
  );

  // Register port
  dish_config u_config (
    .clk            (clk_dsp),
    .rst_n          (dsp_rst_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .table_req      (table_req),
    .table_we       (table_we),
    .table_addr     (table_addr),
    .table_wdata    (table_wdata),
    .table_ack      (table_ack),
    .table_rdata    (table_rdata),
    .delay_commit   (delay_commit),
    .delay_int      (delay_int),
    .delay_frac     (delay_frac),
    .delay_rate     (delay_rate),
    .delay_now      (delay_now),
    .present        (ctl_present),
    .catch_up       (catch_up),
    .count_good     (count_good),
    .count_bad      (count_bad),
    .count_order    (count_order),
    .count_discard  (count_discard),
    .count_underrun (count_underrun),
    .count_resync   (count_resync),
    .snapshot_taken (snapshot_taken),
    .snapshot_live  (snapshot_live)
  );

  // Scan chains are stitched after placement
  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

endmodule
