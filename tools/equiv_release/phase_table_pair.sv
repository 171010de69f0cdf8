// Delay-phase table port with its macro, so that a skipped read is compared with the memory.
// The phase is made here as the partition sees it: 0 in reset, then the top's alternating
// phase, whose value in the first cycle after reset is free. A gap in the partition's gated
// clock can repeat a phase, which this model leaves out.
module phase_table_pair #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_start,
  input  logic [7:0]         row_index,
  input  logic               access_req,
  input  logic               access_we,
  input  logic [8:0]         access_addr,
  input  logic [31:0]        access_wdata,
  output logic               access_ack,
  output logic [31:0]        access_rdata,
  output logic [TAPS*16-1:0] row
);

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_addr;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;
  logic        phase;
  logic        started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= 1'b0;
      started <= 1'b0;
    end else begin
      phase   <= started ? !phase : phase_start;
      started <= 1'b1;
    end
  end

  dish_phase_table #(
    .TAPS (TAPS)
  ) u_phase_table (
    .clk               (clk),
    .rst_n             (rst_n),
    .phase             (phase),
    .row_index         (row_index),
    .access_req        (access_req),
    .access_we         (access_we),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_ack        (access_ack),
    .access_rdata      (access_rdata),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .memory_addr       (memory_addr),
    .memory_write_data (memory_write_data),
    .memory_read_data  (memory_read_data),
    .row               (row)
  );

  sram_1p_256x64 u_table (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_addr),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

endmodule
