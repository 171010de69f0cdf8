// Port control of the delay-phase table and the row register that feeds the FIR.
// The datapath reads the row of the current phase in an even cycle, and the row register
// takes it in the following cycle. The read is left out while the row register already holds
// that row and no write has reached the macro since. Configuration accesses use the odd
// cycle. Word 0 of a row waits in a holding register, and the write of word 1 stores the
// whole row at once, so a datapath read never sees half a row.
module dish_phase_table #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 phase,
  input  logic [7:0]           row_index,

  input  logic                 access_req,
  input  logic                 access_we,
  input  logic [8:0]           access_addr,
  input  logic [31:0]          access_wdata,
  output logic                 access_ack,
  output logic [31:0]          access_rdata,

  output logic                 memory_enable,
  output logic                 memory_write,
  output logic [7:0]           memory_addr,
  output logic [63:0]          memory_write_data,
  input  logic [63:0]          memory_read_data,

  output logic [TAPS*16-1:0]   row
);

  logic        access_taken;
  logic        take;
  logic        holding_write;
  logic        read_pending;
  logic        read_upper;
  logic [31:0] word0_holding;

  logic        row_read;
  logic        row_fetch;
  logic [7:0]  fetch_index;
  logic        row_loaded;
  logic [7:0]  row_index_held;
  logic        row_stale;
  logic        macro_write;

  // Macro port
  assign take          = phase && access_req && !access_taken;
  assign holding_write = access_we && !access_addr[0];
  assign macro_write   = take && access_we && !holding_write;

  // A read is due until the row register holds this row, loaded after the last table write
  assign row_read = !phase && (!row_loaded || row_stale || (row_index != row_index_held));

  assign memory_enable     = row_read || (take && !holding_write);
  assign memory_write      = take && access_we;
  assign memory_addr       = phase ? access_addr[8:1] : row_index;
  assign memory_write_data = {access_wdata, word0_holding};

  // Configuration side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_taken  <= 1'b0;
      read_pending  <= 1'b0;
      read_upper    <= 1'b0;
      access_ack    <= 1'b0;
      word0_holding <= '0;
    end else begin
      if (take) begin
        access_taken <= 1'b1;
      end else if (access_ack) begin
        access_taken <= 1'b0;
      end

      read_pending <= take && !access_we;
      read_upper   <= access_addr[0];
      access_ack   <= (take && access_we) || read_pending;

      if (take && holding_write) begin
        word0_holding <= access_wdata;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_rdata <= '0;
    end else if (read_pending) begin
      access_rdata <= read_upper ? memory_read_data[63:32] : memory_read_data[31:0];
    end
  end

  // Row register, in the odd cycle after a datapath read, which it records. Two even
  // cycles in a row after a reset release just read twice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_fetch   <= 1'b0;
      fetch_index <= '0;
    end else begin
      row_fetch <= row_read;
      if (row_read) begin
        fetch_index <= row_index;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row            <= '0;
      row_loaded     <= 1'b0;
      row_index_held <= '0;
    end else if (phase && row_fetch) begin
      row            <= memory_read_data[TAPS*16-1:0];
      row_loaded     <= 1'b1;
      row_index_held <= fetch_index;
    end
  end

  // A write in the edge that loads the row register comes after the read it loads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_stale <= 1'b0;
    end else if (macro_write) begin
      row_stale <= 1'b1;
    end else if (phase && row_fetch) begin
      row_stale <= 1'b0;
    end
  end

endmodule
