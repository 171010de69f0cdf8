// Read side view of one polarization's write index, on clk_dsp.
// A descriptor (toggle request with the new W) sets W and the run start R, and from
// then on W follows the Gray-coded write count from clk_pkt. The mature flag is set
// once 256 samples have been written since the descriptor. The view is cleared while
// the dish is absent, while the packet side is in reset, and on an impossible step.
module dish_index_receiver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        present,
  input  logic        partner_alive,

  input  logic        desc_req,
  input  logic [31:0] desc_index,
  output logic        desc_ack,
  input  logic [7:0]  write_count_gray,

  output logic        window_valid,
  output logic [31:0] window_write_index,
  output logic [31:0] window_run_start,
  output logic        window_mature
);

  logic       request_stage;
  logic       request_seen;
  logic [7:0] count_gray;
  logic [7:0] count_binary;
  logic [7:0] count_last;
  logic [7:0] count_step;
  logic       step_too_large;
  logic [8:0] written;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    for (int i = 0; i < 8; i++) begin
      binary[i] = ^(gray >> i);
    end
    return binary;
  endfunction

  // request three stages deep, one more than the partner's reset view
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (desc_req),
    .q     (request_stage)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_stage;
    end
  end

  // write count, one synchronizer per Gray bit
  for (genvar i = 0; i < 8; i++) begin : g_count_sync
    sync_2ff u_count_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_count_gray[i]),
      .q     (count_gray[i])
    );
  end

  assign count_binary = gray_to_binary(count_gray);

  // W moves at most one per clk_pkt cycle, so the view steps by two at most
  assign step_too_large = (count_step > 8'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ack           <= 1'b0;
      count_last         <= '0;
      count_step         <= '0;
      written            <= '0;
      window_valid       <= 1'b0;
      window_write_index <= '0;
      window_run_start   <= '0;
      window_mature      <= 1'b0;
    end else begin
      count_last <= count_binary;
      count_step <= count_binary - count_last;
      if (!partner_alive) begin
        desc_ack      <= request_seen;
        written       <= '0;
        window_valid  <= 1'b0;
        window_mature <= 1'b0;
      end else if (request_seen != desc_ack) begin
        desc_ack           <= request_seen;
        count_step         <= '0;
        written            <= '0;
        window_valid       <= present;
        window_write_index <= desc_index;
        window_run_start   <= desc_index;
        window_mature      <= 1'b0;
      end else begin
        window_write_index <= window_write_index + {24'd0, count_step};
        if (!present || step_too_large) begin
          window_valid <= 1'b0;
        end

        // W - R counted up to 256, then held
        if (!written[8]) begin
          written <= written + {1'b0, count_step};
        end
        window_mature <= written[8];
      end
    end
  end

endmodule
