// Test clocks, scan enable and scan inputs from a program file, one test period a step
module scan_program #(
  parameter int CHAINS = 8,
  parameter int DEPTH  = 1 << 17
) (
  output logic              clk_dsp,
  output logic              clk_pkt,
  output logic              hclk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime HALF_PERIOD = 20ns;

  // Step word: clocks to pulse (hclk, clk_pkt, clk_dsp), scan enable, scan inputs
  logic [19:0] program_steps [DEPTH];
  logic [2:0]  pulse;
  int          steps;
  string       path;

  initial begin
    if (!$value$plusargs("program=%s", path)) begin
      $fatal(1, "SCAN FAIL no +program given");
    end
    if (!$value$plusargs("steps=%d", steps) || steps < 1 || steps > DEPTH) begin
      $fatal(1, "SCAN FAIL +steps missing or outside 1 to %0d", DEPTH);
    end
    $readmemh(path, program_steps, 0, steps - 1);
    clk_dsp = 1'b0;
    clk_pkt = 1'b0;
    hclk = 1'b0;
    scan_en = program_steps[0][16];
    scan_in = '0;

    // Inputs change with every clock low; one line a step with the scan outputs after it
    for (int step = 0; step < steps; step++) begin
      pulse = program_steps[step][19:17];
      scan_en = program_steps[step][16];
      scan_in = program_steps[step][CHAINS-1:0];
      #(HALF_PERIOD);
      clk_dsp = pulse[0];
      clk_pkt = pulse[1];
      hclk = pulse[2];
      #(HALF_PERIOD);
      clk_dsp = 1'b0;
      clk_pkt = 1'b0;
      hclk = 1'b0;
      $display("STEP %0d %b", step, scan_out);
    end
    $display("SCAN DONE %0d", steps);
    $finish;
  end

endmodule
