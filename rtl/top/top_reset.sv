// Reset release for the three clock domains and the partner-reset view of the core clock.
// Each pin reset asserts at once and releases through a synchronizer of its own domain. The
// partitions, the LMS engine and the packer get released resets two stages later, which they
// retime once more on their gated clocks, so the gate enables are held open until those local
// stages have released too. A packet-side reset is seen on the ungated core clock and held for
// a few cycles after it ends, so the gates stay open while the gated side of each crossing clears,
// and the register path refuses packet-side counter reads until the partitions have released.
module top_reset (
  input  logic       clk_dsp,
  input  logic       clk_pkt,
  input  logic       hclk,
  input  logic       rst_dsp_n,
  input  logic       rst_pkt_n,
  input  logic       hresetn,
  input  logic       test_mode,
  output logic       dsp_rst_n,
  output logic       pkt_rst_n,
  output logic       ahb_rst_n,
  output logic       bridge_rst_n,
  output logic       answer_rst_n,
  output logic [3:0] dish_dsp_rst_n,
  output logic [3:0] dish_pkt_rst_n,
  output logic       lms_rst_n,
  output logic       pack_rst_n,
  output logic       release_hold,
  output logic       pkt_partner_reset,
  output logic       pkt_reset_seen
);

  logic       bridge_rst_in_n;
  logic [1:0] dsp_pipe;
  logic [1:0] pkt_pipe;
  logic [3:0] dish_dsp_q;
  logic [3:0] dish_pkt_q;
  logic       lms_q;
  logic       pack_q;
  logic       pkt_released_q;
  logic [2:0] release_pipe;
  logic       pkt_released_seen;
  logic [3:0] partner_count;
  logic       partner_q;
  logic       pkt_running_seen;
  logic [2:0] counter_hold;
  logic       counter_block;

  // Domain synchronizers
  reset_sync u_sync_dsp (
    .clk       (clk_dsp),
    .rst_in_n  (rst_dsp_n),
    .test_mode (test_mode),
    .rst_out_n (dsp_rst_n)
  );

  reset_sync u_sync_pkt (
    .clk       (clk_pkt),
    .rst_in_n  (rst_pkt_n),
    .test_mode (test_mode),
    .rst_out_n (pkt_rst_n)
  );

  reset_sync u_sync_ahb (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (ahb_rst_n)
  );

  // The core-clock side of the AHB crossing clears on either reset, so neither side of the
  // toggle handshake is left half done.
  assign bridge_rst_in_n = rst_dsp_n & hresetn;

  reset_sync u_sync_bridge (
    .clk       (clk_dsp),
    .rst_in_n  (bridge_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (bridge_rst_n)
  );

  // The answer of the AHB crossing is cleared by the bus reset alone
  reset_sync u_sync_answer (
    .clk       (clk_dsp),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (answer_rst_n)
  );

  // Pipelined core resets
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      dsp_pipe   <= 2'b00;
      dish_dsp_q <= 4'b0000;
      lms_q      <= 1'b0;
      pack_q     <= 1'b0;
    end else begin
      dsp_pipe   <= {dsp_pipe[0], 1'b1};
      dish_dsp_q <= {4{dsp_pipe[1]}};
      lms_q      <= dsp_pipe[1];
      pack_q     <= dsp_pipe[1];
    end
  end

  // Pipelined packet resets
  always_ff @(posedge clk_pkt or negedge pkt_rst_n) begin
    if (!pkt_rst_n) begin
      pkt_pipe       <= 2'b00;
      dish_pkt_q     <= 4'b0000;
      pkt_released_q <= 1'b0;
    end else begin
      pkt_pipe       <= {pkt_pipe[0], 1'b1};
      dish_pkt_q     <= {4{pkt_pipe[1]}};
      pkt_released_q <= pkt_pipe[1];
    end
  end

  assign dish_dsp_rst_n = test_mode ? {4{rst_dsp_n}} : dish_dsp_q;
  assign dish_pkt_rst_n = test_mode ? {4{rst_pkt_n}} : dish_pkt_q;
  assign lms_rst_n      = test_mode ? rst_dsp_n : lms_q;
  assign pack_rst_n     = test_mode ? rst_dsp_n : pack_q;

  // Gate hold until the local stages have released
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      release_pipe <= 3'b000;
    end else begin
      release_pipe <= {release_pipe[1:0], (&dish_dsp_q) & lms_q & pack_q};
    end
  end

  assign release_hold = ~release_pipe[2];

  // Partner reset on the ungated core clock
  sync_2ff u_sync_partner (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (pkt_released_q),
    .q     (pkt_released_seen)
  );

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      partner_count <= 4'hF;
      partner_q     <= 1'b1;
    end else begin
      if (!pkt_released_seen) begin
        partner_count <= 4'hF;
      end else if (partner_count != 4'h0) begin
        partner_count <= partner_count - 4'h1;
      end

      partner_q <= !pkt_released_seen || (partner_count != 4'h0);
    end
  end

  assign pkt_partner_reset = partner_q;

  // Packet side in reset, for refusing counter reads. Unlike the gate hold, this view starts
  // released after a core reset, so a counter read right after one is carried out. The hold
  // after release covers the partitions' own release stage and their synchronizer, which lag
  // this view by about three cycles.
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_sync_running (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (pkt_released_q),
    .q     (pkt_running_seen)
  );

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      counter_hold  <= 3'd0;
      counter_block <= 1'b0;
    end else begin
      if (!pkt_running_seen) begin
        counter_hold <= 3'd7;
      end else if (counter_hold != 3'd0) begin
        counter_hold <= counter_hold - 3'd1;
      end

      counter_block <= !pkt_running_seen || (counter_hold != 3'd0);
    end
  end

  assign pkt_reset_seen = counter_block;

endmodule
