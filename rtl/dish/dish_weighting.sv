// Beam weighting of the FIR output and the polarization pair sum per beam.
// Each cycle one polarization's sample is multiplied by the weights of both beams, where
// beam b takes weight set b XOR m and m is the beam swap level of that sample time. The
// complex products of polarization 0 wait one cycle for those of polarization 1, and the
// pair sum is rounded to 24 bits on the sum port once per sample time.
module dish_weighting (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        time_swap,
  input  logic        wt_valid,
  input  logic [1:0]  wt_sel,
  input  logic [31:0] wt_data,
  input  logic        fir_valid,
  input  logic        fir_pol,
  input  logic [31:0] fir_data,
  output logic        sum_valid,
  output logic [23:0] sum_beam0_i,
  output logic [23:0] sum_beam0_q,
  output logic [23:0] sum_beam1_i,
  output logic [23:0] sum_beam1_q
);

  localparam logic [33:0] ROUND_HALF = 34'd512;

  logic [31:0] weight [4];
  logic [6:0]  swap_line;
  logic        swap;

  logic [31:0] beam_weight [2];

  logic signed [23:0] high_ii [2];
  logic signed [23:0] high_qq [2];
  logic signed [23:0] high_iq [2];
  logic signed [23:0] high_qi [2];
  logic signed [23:0] low_ii  [2];
  logic signed [23:0] low_qq  [2];
  logic signed [23:0] low_iq  [2];
  logic signed [23:0] low_qi  [2];

  logic signed [31:0] product_ii [2];
  logic signed [31:0] product_qq [2];
  logic signed [31:0] product_iq [2];
  logic signed [31:0] product_qi [2];

  logic [32:0] complex_re [2];
  logic [32:0] complex_im [2];
  logic [33:0] pair_re [2];
  logic [33:0] pair_im [2];
  logic [33:0] rounded_re [2];
  logic [33:0] rounded_im [2];

  logic [2:0] stage_valid;
  logic [2:0] stage_pol;
  logic       pair_done;

  // Weight registers, indexed {set, pol}
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 4; n++) begin
        weight[n] <= '0;
      end
    end else if (wt_valid) begin
      weight[wt_sel] <= wt_data;
    end
  end

  // Swap level, delayed to the weight multiply
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_line <= '0;
    end else begin
      swap_line <= {swap_line[5:0], time_swap};
    end
  end

  assign swap = swap_line[6];

  assign beam_weight[0] = weight[{swap, fir_pol}];
  assign beam_weight[1] = weight[{!swap, fir_pol}];

  // Multiply, first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        high_ii[b] <= '0;
        high_qq[b] <= '0;
        high_iq[b] <= '0;
        high_qi[b] <= '0;
        low_ii[b]  <= '0;
        low_qq[b]  <= '0;
        low_iq[b]  <= '0;
        low_qi[b]  <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        high_ii[b] <= $signed(beam_weight[b][31:16]) * $signed(fir_data[31:24]);
        high_qq[b] <= $signed(beam_weight[b][15:0]) * $signed(fir_data[15:8]);
        high_iq[b] <= $signed(beam_weight[b][15:0]) * $signed(fir_data[31:24]);
        high_qi[b] <= $signed(beam_weight[b][31:16]) * $signed(fir_data[15:8]);
        low_ii[b]  <= $signed(beam_weight[b][31:16]) * $signed({1'b0, fir_data[23:16]});
        low_qq[b]  <= $signed(beam_weight[b][15:0]) * $signed({1'b0, fir_data[7:0]});
        low_iq[b]  <= $signed(beam_weight[b][15:0]) * $signed({1'b0, fir_data[23:16]});
        low_qi[b]  <= $signed(beam_weight[b][31:16]) * $signed({1'b0, fir_data[7:0]});
      end
    end
  end

  // Multiply, second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        product_ii[b] <= '0;
        product_qq[b] <= '0;
        product_iq[b] <= '0;
        product_qi[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        product_ii[b] <= {high_ii[b], 8'd0} + {{8{low_ii[b][23]}}, low_ii[b]};
        product_qq[b] <= {high_qq[b], 8'd0} + {{8{low_qq[b][23]}}, low_qq[b]};
        product_iq[b] <= {high_iq[b], 8'd0} + {{8{low_iq[b][23]}}, low_iq[b]};
        product_qi[b] <= {high_qi[b], 8'd0} + {{8{low_qi[b][23]}}, low_qi[b]};
      end
    end
  end

  // Complex add
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        complex_re[b] <= '0;
        complex_im[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 2; b++) begin
        complex_re[b] <= {product_ii[b][31], product_ii[b]} - {product_qq[b][31], product_qq[b]};
        complex_im[b] <= {product_iq[b][31], product_iq[b]} + {product_qi[b][31], product_qi[b]};
      end
    end
  end

  // Polarization pair sum
  // Polarization 0 is loaded first and polarization 1 is added in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 2; b++) begin
        pair_re[b] <= '0;
        pair_im[b] <= '0;
      end
    end else if (stage_valid[2]) begin
      for (int b = 0; b < 2; b++) begin
        if (!stage_pol[2]) begin
          pair_re[b] <= {complex_re[b][32], complex_re[b]};
          pair_im[b] <= {complex_im[b][32], complex_im[b]};
        end else begin
          pair_re[b] <= pair_re[b] + {complex_re[b][32], complex_re[b]};
          pair_im[b] <= pair_im[b] + {complex_im[b][32], complex_im[b]};
        end
      end
    end
  end

  // Rounding to the sum port
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      rounded_re[b] = pair_re[b] + ROUND_HALF;
      rounded_im[b] = pair_im[b] + ROUND_HALF;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_beam0_i <= '0;
      sum_beam0_q <= '0;
      sum_beam1_i <= '0;
      sum_beam1_q <= '0;
    end else if (pair_done) begin
      sum_beam0_i <= rounded_re[0][33:10];
      sum_beam0_q <= rounded_im[0][33:10];
      sum_beam1_i <= rounded_re[1][33:10];
      sum_beam1_q <= rounded_im[1][33:10];
    end
  end

  // Valid and polarization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pol   <= '0;
      pair_done   <= 1'b0;
      sum_valid   <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], fir_valid};
      stage_pol   <= {stage_pol[1:0], fir_pol};
      pair_done   <= stage_valid[2] && stage_pol[2];
      sum_valid   <= pair_done;
    end
  end

endmodule
