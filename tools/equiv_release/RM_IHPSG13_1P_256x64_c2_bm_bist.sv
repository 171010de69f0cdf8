// Proof model of the 256x64 single-port macro: a write without read enable leaves the
// read data as it was, and an idle cycle holds it. BIST pins are tied off by the wrapper.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] word [256];
  logic [63:0] merged;

  assign merged = (word[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      word[A_ADDR] <= merged;
      if (A_REN) begin
        A_DOUT <= merged;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= word[A_ADDR];
    end
  end

  logic unused_pins;
  assign unused_pins = A_DLY ^ A_BIST_CLK ^ A_BIST_EN ^ A_BIST_MEN ^ A_BIST_WEN ^ A_BIST_REN
                     ^ (^A_BIST_ADDR) ^ (^A_BIST_DIN) ^ (^A_BIST_BM);

endmodule
