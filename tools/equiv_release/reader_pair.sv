// Read side of the partition with the read ports of both alignment buffers, so that a read
// left out is compared with the data that the port then holds. A port's data is free where
// a read is issued, the same for both designs at the same address, and held otherwise. The
// time phase alternates, as the top drives it, from a free value in the first cycle after
// reset.
module reader_pair #(
  parameter int TAPS = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               phase_start,
  input  logic [31:0]        time_sample,

  input  logic               delay_commit,
  input  logic [15:0]        commit_int,
  input  logic [23:0]        commit_frac,
  input  logic [24:0]        commit_rate,
  output logic [31:0]        delay_now,

  input  logic               present,
  input  logic               window0_valid,
  input  logic [31:0]        window0_write_index,
  input  logic [31:0]        window0_run_start,
  input  logic               window0_mature,
  input  logic               window1_valid,
  input  logic [31:0]        window1_write_index,
  input  logic [31:0]        window1_run_start,
  input  logic               window1_mature,

  output logic               buffer0_read_en,
  output logic [7:0]         buffer0_read_addr,
  input  logic [31:0]        buffer0_stored,
  output logic               buffer1_read_en,
  output logic [7:0]         buffer1_read_addr,
  input  logic [31:0]        buffer1_stored,

  output logic               phase,
  output logic [7:0]         table_row,

  output logic               taps_valid,
  output logic               taps_pol,
  output logic [TAPS*32-1:0] taps,

  output logic [15:0]        underrun_count
);

  logic        time_phase;
  logic        started;
  logic        toggle;
  logic        phase_offset;
  logic [31:0] buffer0_read_data;
  logic [31:0] buffer1_read_data;

  // Time phase, free in the first cycle after reset and alternating after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started      <= 1'b0;
      toggle       <= 1'b0;
      phase_offset <= 1'b0;
    end else begin
      started <= 1'b1;
      toggle  <= !toggle;
      if (!started) begin
        phase_offset <= phase_start;
      end
    end
  end

  assign time_phase = toggle ^ (started ? phase_offset : phase_start);

  // Read ports of the alignment buffers
  always_ff @(posedge clk) begin
    if (buffer0_read_en) begin
      buffer0_read_data <= buffer0_stored;
    end
    if (buffer1_read_en) begin
      buffer1_read_data <= buffer1_stored;
    end
  end

  dish_reader #(
    .TAPS (TAPS)
  ) u_reader (
    .clk                 (clk),
    .rst_n               (rst_n),
    .time_sample         (time_sample),
    .time_phase          (time_phase),
    .delay_commit        (delay_commit),
    .commit_int          (commit_int),
    .commit_frac         (commit_frac),
    .commit_rate         (commit_rate),
    .delay_now           (delay_now),
    .present             (present),
    .window0_valid       (window0_valid),
    .window0_write_index (window0_write_index),
    .window0_run_start   (window0_run_start),
    .window0_mature      (window0_mature),
    .window1_valid       (window1_valid),
    .window1_write_index (window1_write_index),
    .window1_run_start   (window1_run_start),
    .window1_mature      (window1_mature),
    .buffer0_read_en     (buffer0_read_en),
    .buffer0_read_addr   (buffer0_read_addr),
    .buffer0_read_data   (buffer0_read_data),
    .buffer1_read_en     (buffer1_read_en),
    .buffer1_read_addr   (buffer1_read_addr),
    .buffer1_read_data   (buffer1_read_data),
    .phase               (phase),
    .table_row           (table_row),
    .taps_valid          (taps_valid),
    .taps_pol            (taps_pol),
    .taps                (taps),
    .underrun_count      (underrun_count)
  );

endmodule
