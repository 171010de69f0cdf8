// Packet side of a dish partition and its crossings into clk_dsp.
// Beats pass a receive FIFO and the DIFI parser, and each polarization's write engine
// fills its alignment buffer through a 24-sample staging FIFO. Each write index reaches
// clk_dsp as descriptors plus a Gray-coded write count, and the packet counters as
// repeating snapshots. Either domain's reset clears its side of every crossing, and the
// other side sees it through a synchronizer and clears its own side.
module dish_ingress (
  input  logic        clk_pkt,
  input  logic        rst_pkt_n,
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        scan_en,

  input  logic [63:0] in_tdata,
  input  logic [7:0]  in_tkeep,
  input  logic        in_tlast,
  input  logic        in_tvalid,
  output logic        in_tready,

  input  logic        present,
  output logic        idle,

  output logic        buffer0_write_en,
  output logic [7:0]  buffer0_write_addr,
  output logic [31:0] buffer0_write_data,
  output logic        buffer1_write_en,
  output logic [7:0]  buffer1_write_addr,
  output logic [31:0] buffer1_write_data,

  output logic        window0_valid,
  output logic [31:0] window0_write_index,
  output logic [31:0] window0_run_start,
  output logic        window0_mature,
  output logic        window1_valid,
  output logic [31:0] window1_write_index,
  output logic [31:0] window1_run_start,
  output logic        window1_mature,

  output logic [15:0] count_good,
  output logic [15:0] count_bad,
  output logic [15:0] count_order,
  output logic [15:0] count_discard,
  output logic [15:0] count_resync,
  output logic        snapshot_taken,
  output logic        snapshot_live
);

  logic        pkt_alive;
  logic        pkt_alive_dsp;
  logic        dsp_alive;
  logic        dsp_alive_pkt;
  logic        present_dsp;
  logic        present_pkt;
  logic        enable;
  logic        idle_pkt;

  logic        fifo_valid;
  logic [63:0] fifo_data;
  logic        fifo_keep_full;
  logic        fifo_keep_half;
  logic        fifo_last;
  logic        fifo_take;

  logic [1:0]  stage_space;
  logic [1:0]  stage_push;
  logic        stage_push_two;
  logic        stage_first;
  logic        stage_abort;
  logic [31:0] stage_data0;
  logic [31:0] stage_data1;
  logic [1:0]  start_set;
  logic [31:0] start_index;
  logic [1:0]  start_free;

  logic        packet_good;
  logic        packet_bad;
  logic        packet_order;
  logic        packet_discard;

  logic [1:0]  desc_req;
  logic [31:0] desc_index0;
  logic [31:0] desc_index1;
  logic [1:0]  desc_ack;
  logic [7:0]  write_count_gray0;
  logic [7:0]  write_count_gray1;
  logic [1:0]  resync;
  logic [1:0]  busy;

  // each domain's own liveness, seen by the other through a synchronizer
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      pkt_alive <= 1'b0;
    end else begin
      pkt_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      dsp_alive   <= 1'b0;
      present_dsp <= 1'b0;
    end else begin
      dsp_alive   <= 1'b1;
      present_dsp <= present;
    end
  end

  sync_2ff u_pkt_alive_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (pkt_alive),
    .q     (pkt_alive_dsp)
  );

  sync_2ff u_dsp_alive_sync (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .d     (dsp_alive),
    .q     (dsp_alive_pkt)
  );

  sync_2ff u_present_sync (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .d     (present_dsp),
    .q     (present_pkt)
  );

  assign enable = present_pkt && dsp_alive_pkt;

  // receive and parse
  dish_rx_fifo u_rx_fifo (
    .clk           (clk_pkt),
    .rst_n         (rst_pkt_n),
    .in_data       (in_tdata),
    .in_keep       (in_tkeep),
    .in_last       (in_tlast),
    .in_valid      (in_tvalid),
    .in_ready      (in_tready),
    .out_valid     (fifo_valid),
    .out_data      (fifo_data),
    .out_keep_full (fifo_keep_full),
    .out_keep_half (fifo_keep_half),
    .out_last      (fifo_last),
    .out_take      (fifo_take)
  );

  difi_parser u_parser (
    .clk            (clk_pkt),
    .rst_n          (rst_pkt_n),
    .enable         (enable),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .fifo_keep_full (fifo_keep_full),
    .fifo_keep_half (fifo_keep_half),
    .fifo_last      (fifo_last),
    .fifo_take      (fifo_take),
    .stage_space    (stage_space),
    .start_free     (start_free),
    .stage_push     (stage_push),
    .stage_push_two (stage_push_two),
    .stage_first    (stage_first),
    .stage_abort    (stage_abort),
    .stage_data0    (stage_data0),
    .stage_data1    (stage_data1),
    .start_set      (start_set),
    .start_index    (start_index),
    .packet_good    (packet_good),
    .packet_bad     (packet_bad),
    .packet_order   (packet_order),
    .packet_discard (packet_discard)
  );

  // write engines
  dish_write_engine u_engine0 (
    .clk              (clk_pkt),
    .rst_n            (rst_pkt_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .partner_alive    (dsp_alive_pkt),
    .push             (stage_push[0]),
    .push_two         (stage_push_two),
    .push_first       (stage_first),
    .push_abort       (stage_abort),
    .push_data0       (stage_data0),
    .push_data1       (stage_data1),
    .space            (stage_space[0]),
    .start_set        (start_set[0]),
    .start_index_in   (start_index),
    .start_free       (start_free[0]),
    .write_en         (buffer0_write_en),
    .write_addr       (buffer0_write_addr),
    .write_data       (buffer0_write_data),
    .write_count_gray (write_count_gray0),
    .desc_req         (desc_req[0]),
    .desc_index       (desc_index0),
    .desc_ack         (desc_ack[0]),
    .resync           (resync[0]),
    .busy             (busy[0])
  );

  dish_write_engine u_engine1 (
    .clk              (clk_pkt),
    .rst_n            (rst_pkt_n),
    .scan_en          (scan_en),
    .enable           (enable),
    .partner_alive    (dsp_alive_pkt),
    .push             (stage_push[1]),
    .push_two         (stage_push_two),
    .push_first       (stage_first),
    .push_abort       (stage_abort),
    .push_data0       (stage_data0),
    .push_data1       (stage_data1),
    .space            (stage_space[1]),
    .start_set        (start_set[1]),
    .start_index_in   (start_index),
    .start_free       (start_free[1]),
    .write_en         (buffer1_write_en),
    .write_addr       (buffer1_write_addr),
    .write_data       (buffer1_write_data),
    .write_count_gray (write_count_gray1),
    .desc_req         (desc_req[1]),
    .desc_index       (desc_index1),
    .desc_ack         (desc_ack[1]),
    .resync           (resync[1]),
    .busy             (busy[1])
  );

  // write index views on clk_dsp
  dish_index_receiver u_receiver0 (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_n),
    .present            (present_dsp),
    .partner_alive      (pkt_alive_dsp),
    .desc_req           (desc_req[0]),
    .desc_index         (desc_index0),
    .desc_ack           (desc_ack[0]),
    .write_count_gray   (write_count_gray0),
    .window_valid       (window0_valid),
    .window_write_index (window0_write_index),
    .window_run_start   (window0_run_start),
    .window_mature      (window0_mature)
  );

  dish_index_receiver u_receiver1 (
    .clk                (clk_dsp),
    .rst_n              (rst_dsp_n),
    .present            (present_dsp),
    .partner_alive      (pkt_alive_dsp),
    .desc_req           (desc_req[1]),
    .desc_index         (desc_index1),
    .desc_ack           (desc_ack[1]),
    .write_count_gray   (write_count_gray1),
    .window_valid       (window1_valid),
    .window_write_index (window1_write_index),
    .window_run_start   (window1_run_start),
    .window_mature      (window1_mature)
  );

  // counters
  dish_counter_snapshot u_counters (
    .clk_pkt        (clk_pkt),
    .rst_pkt_n      (rst_pkt_n),
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_n),
    .dsp_alive      (dsp_alive_pkt),
    .pkt_alive      (pkt_alive_dsp),
    .packet_good    (packet_good),
    .packet_bad     (packet_bad),
    .packet_order   (packet_order),
    .packet_discard (packet_discard),
    .resync0        (resync[0]),
    .resync1        (resync[1]),
    .count_good     (count_good),
    .count_bad      (count_bad),
    .count_order    (count_order),
    .count_discard  (count_discard),
    .count_resync   (count_resync),
    .snapshot_taken (snapshot_taken)
  );

  assign snapshot_live = pkt_alive_dsp;

  // idle back to clk_dsp
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      idle_pkt <= 1'b0;
    end else begin
      idle_pkt <= !enable && (busy == 2'b00);
    end
  end

  sync_2ff u_idle_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (idle_pkt),
    .q     (idle)
  );

endmodule
