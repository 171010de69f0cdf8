// Shift clocks, scan pins and one pseudo-random stream for each chain
module scan_pattern #(
  parameter int CHAINS = 8
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF_PERIOD = 20ns;

  logic [31:0] state [CHAINS];
  int cycles;

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Each chain's stream has a seed of its own, so a chain crossed over to another fails
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "SCAN FAIL no +cycles given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 * (chain + 1) ^ 32'h5A5A_1234;
    end
    clk = 1'b0;
    scan_in = '0;
    #(HALF_PERIOD);

    // One line a cycle: the bit shifted in at this edge and the scan output after it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      #(HALF_PERIOD);
      clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN DONE %0d", cycles);
    $finish;
  end

endmodule
