// Receive FIFO of eight beats behind a registered ready; tkeep is kept as its two legal values
module dish_rx_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic        in_last,
  input  logic        in_valid,
  output logic        in_ready,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic        out_keep_full,
  output logic        out_keep_half,
  output logic        out_last,
  input  logic        out_take
);

  localparam int Depth = 8;

  logic [66:0] entry [Depth];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  count_next;
  logic        push;
  logic        pop;

  // a beat that finds the FIFO full is lost, which cannot happen while the source obeys in_ready
  assign push = in_valid && (count != 4'd8);
  assign pop  = out_take && out_valid;

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 4'd1;
    end else if (pop && !push) begin
      count_next = count - 4'd1;
    end
  end

  // storage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < Depth; i++) begin
        entry[i] <= '0;
      end
    end else if (push) begin
      entry[write_pointer] <= {in_last, in_keep == 8'hFF, in_keep == 8'h0F, in_data};
    end
  end

  // pointers and ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      in_ready      <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;

      // three beats can still arrive after ready falls, so keep four entries free
      in_ready <= (count_next <= 4'd4);
    end
  end

  assign out_valid = (count != 4'd0);
  assign out_last      = entry[read_pointer][66];
  assign out_keep_full = entry[read_pointer][65];
  assign out_keep_half = entry[read_pointer][64];
  assign out_data      = entry[read_pointer][63:0];

endmodule
