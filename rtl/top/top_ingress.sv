// Input stage of one dish bus: pin registers, registered tready and the qualified beat.
module top_ingress (
  input  logic        clk_pkt,
  input  logic        rst_pkt_n,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  output logic [63:0] in_tdata,
  output logic [7:0]  in_tkeep,
  output logic        in_tlast,
  output logic        in_tvalid,
  input  logic        in_tready
);

  logic beat_taken;

  // Registered ready, low through reset
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= in_tready;
    end
  end

  assign beat_taken = s_axis_tvalid && s_axis_tready;

  // Pin registers
  // No further stage is added toward the partition. The loop from the partition's ready to
  // its receive FIFO then holds four beats, which the FIFO's four-entry threshold absorbs; a
  // fifth stage in the loop could overflow it.
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      in_tvalid <= 1'b0;
      in_tdata  <= '0;
      in_tkeep  <= '0;
      in_tlast  <= 1'b0;
    end else begin
      in_tvalid <= beat_taken;
      if (beat_taken) begin
        in_tdata <= s_axis_tdata;
        in_tkeep <= s_axis_tkeep;
        in_tlast <= s_axis_tlast;
      end
    end
  end

endmodule
