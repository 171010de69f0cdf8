// Staging FIFO of 24 samples in front of one alignment buffer, two in and one out
module dish_staging_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        push,
  input  logic        push_two,
  input  logic [33:0] push_entry0,
  input  logic [33:0] push_entry1,
  output logic        space,
  output logic        head_valid,
  output logic [33:0] head_entry,
  input  logic        pop
);

  localparam int Depth = 24;
  localparam logic [4:0] LastSlot = 5'd23;

  logic [33:0] entry [Depth];
  logic [4:0]  write_pointer;
  logic [4:0]  write_pointer_one;
  logic [4:0]  write_pointer_two;
  logic [4:0]  read_pointer;
  logic [4:0]  count;
  logic [4:0]  count_next;
  logic [4:0]  count_in;
  logic        storage_clk;

  assign write_pointer_one = (write_pointer == LastSlot) ? 5'd0 : write_pointer + 5'd1;
  assign write_pointer_two = (write_pointer_one == LastSlot) ? 5'd0 : write_pointer_one + 5'd1;

  assign count_in   = push ? (push_two ? 5'd2 : 5'd1) : 5'd0;
  assign count_next = count + count_in - {4'd0, pop};

  // Storage on a clock of its own, which runs only in a push cycle. Nothing else changes
  // an entry: the clear and a restart reset only the pointers below.
  clock_gate u_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (storage_clk)
  );

  always_ff @(posedge storage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < Depth; i++) begin
        entry[i] <= '0;
      end
    end else begin
      entry[write_pointer] <= push_entry0;
      if (push_two) begin
        entry[write_pointer_one] <= push_entry1;
      end
    end
  end

  // pointers and room for a whole beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      space         <= 1'b1;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      space         <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= push_two ? write_pointer_two : write_pointer_one;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LastSlot) ? 5'd0 : read_pointer + 5'd1;
      end
      count <= count_next;
      space <= (count_next <= 5'd22);
    end
  end

  // head by comparison, since pointer values 24 to 31 never occur
  always_comb begin
    head_entry = '0;
    for (int i = 0; i < Depth; i++) begin
      if (read_pointer == 5'(i)) begin
        head_entry = entry[i];
      end
    end
  end

  assign head_valid = (count != 5'd0);

endmodule
