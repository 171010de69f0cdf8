// Fractional-delay FIR shared by the two polarizations, one complex sample per cycle.
// Each real tap multiplies the I and Q of its history sample in two stages: the first forms
// the products with the high and the low byte of the tap, the second joins them. The third
// stage adds the taps and the rounding constant, and the fourth shifts and saturates.
module dish_fir #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 taps_valid,
  input  logic                 taps_pol,
  input  logic [TAPS*32-1:0]   taps,
  input  logic [TAPS*16-1:0]   row,
  output logic                 tap_valid,
  output logic                 tap_pol,
  output logic [31:0]          tap_data
);

  localparam logic signed [33:0] ROUND_HALF = 34'sd16384;

  logic [2:0] stage_valid;
  logic [2:0] stage_pol;

  logic signed [23:0] high_i [TAPS];
  logic signed [23:0] high_q [TAPS];
  logic signed [23:0] low_i  [TAPS];
  logic signed [23:0] low_q  [TAPS];
  logic signed [31:0] product_i [TAPS];
  logic signed [31:0] product_q [TAPS];
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;
  logic [18:0]        sum_i;
  logic [18:0]        sum_q;

  function automatic logic [15:0] saturate(input logic [18:0] shifted);
    if (!shifted[18] && (shifted[17:15] != 3'b000)) begin
      saturate = 16'h7FFF;
    end else if (shifted[18] && (shifted[17:15] != 3'b111)) begin
      saturate = 16'h8000;
    end else begin
      saturate = shifted[15:0];
    end
  endfunction

  // Multiply, first stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        high_i[k] <= '0;
        high_q[k] <= '0;
        low_i[k]  <= '0;
        low_q[k]  <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        high_i[k] <= $signed(taps[k*32+16 +: 16]) * $signed(row[k*16+8 +: 8]);
        high_q[k] <= $signed(taps[k*32 +: 16]) * $signed(row[k*16+8 +: 8]);
        low_i[k]  <= $signed(taps[k*32+16 +: 16]) * $signed({1'b0, row[k*16 +: 8]});
        low_q[k]  <= $signed(taps[k*32 +: 16]) * $signed({1'b0, row[k*16 +: 8]});
      end
    end
  end

  // Multiply, second stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        product_i[k] <= '0;
        product_q[k] <= '0;
      end
    end else begin
      for (int k = 0; k < TAPS; k++) begin
        product_i[k] <= {high_i[k], 8'd0} + {{8{low_i[k][23]}}, low_i[k]};
        product_q[k] <= {high_q[k], 8'd0} + {{8{low_q[k][23]}}, low_q[k]};
      end
    end
  end

  // Tap sum with rounding constant, kept from bit 15 up
  always_comb begin
    total_i = ROUND_HALF;
    total_q = ROUND_HALF;
    for (int k = 0; k < TAPS; k++) begin
      total_i = total_i + {{2{product_i[k][31]}}, product_i[k]};
      total_q = total_q + {{2{product_q[k][31]}}, product_q[k]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i[33:15];
      sum_q <= total_q[33:15];
    end
  end

  // Shift and saturate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_data <= '0;
    end else begin
      tap_data <= {saturate(sum_i), saturate(sum_q)};
    end
  end

  // Valid and polarization
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_pol   <= '0;
      tap_valid   <= 1'b0;
      tap_pol     <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], taps_valid};
      stage_pol   <= {stage_pol[1:0], taps_pol};
      tap_valid   <= stage_valid[2];
      tap_pol     <= stage_pol[2];
    end
  end

endmodule
