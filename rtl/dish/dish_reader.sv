// Delay tracking and the read side of both alignment buffers.
// The timebase is registered once, and the delay D advances by the rate once per sample time,
// or takes a committed value instead. Polarization 1 runs exactly one cycle behind
// polarization 0 on delayed copies of the time and the integer delay, so both use the same
// D for a sample time. The two read ports' histories leave on one tap bus, pol 0 then pol 1.
module dish_reader #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [31:0]          time_sample,
  input  logic                 time_phase,

  input  logic                 delay_commit,
  input  logic [15:0]          commit_int,
  input  logic [23:0]          commit_frac,
  input  logic [24:0]          commit_rate,
  output logic [31:0]          delay_now,

  input  logic                 present,
  input  logic                 window0_valid,
  input  logic [31:0]          window0_write_index,
  input  logic [31:0]          window0_run_start,
  input  logic                 window0_mature,
  input  logic                 window1_valid,
  input  logic [31:0]          window1_write_index,
  input  logic [31:0]          window1_run_start,
  input  logic                 window1_mature,

  output logic                 buffer0_read_en,
  output logic [7:0]           buffer0_read_addr,
  input  logic [31:0]          buffer0_read_data,
  output logic                 buffer1_read_en,
  output logic [7:0]           buffer1_read_addr,
  input  logic [31:0]          buffer1_read_data,

  output logic                 phase,
  output logic [7:0]           table_row,

  output logic                 taps_valid,
  output logic                 taps_pol,
  output logic [TAPS*32-1:0]   taps,

  output logic [15:0]          underrun_count
);

  logic [31:0] sample;
  logic [31:0] sample_late;
  logic        phase_late;
  logic [15:0] delay_int_late;
  logic [1:0]  started;

  logic [39:0] delay;
  logic [24:0] rate;
  logic        commit_pending;

  logic [TAPS*32-1:0] taps0;
  logic [TAPS*32-1:0] taps1;
  logic [31:0]        port0_address;
  logic               underrun0;
  logic               underrun1;

  // Timebase registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample         <= '0;
      phase          <= 1'b0;
      sample_late    <= '0;
      phase_late     <= 1'b0;
      delay_int_late <= '0;
      started        <= '0;
    end else begin
      sample         <= time_sample;
      phase          <= time_phase;
      sample_late    <= sample;
      phase_late     <= phase;
      delay_int_late <= delay[39:24];
      started        <= {started[0], 1'b1};
    end
  end

  // Delay tracker
  // The commit takes the configuration registers at the update itself. No second write can
  // reach them first, because the configuration handshake needs three cycles per access.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      rate  <= '0;
    end else if (!phase) begin
      if (commit_pending) begin
        delay <= {commit_int, commit_frac};
        rate  <= commit_rate;
      end else begin
        delay <= delay + {{15{rate[24]}}, rate};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (delay_commit) begin
      commit_pending <= 1'b1;
    end else if (!phase) begin
      commit_pending <= 1'b0;
    end
  end

  assign delay_now = delay[39:8];
  assign table_row = delay[23:16];

  // Read ports
  // Polarization 1 runs a cycle behind on copies of these registers, so in its idle cycle
  // polarization 0's address is its next one.
  assign port0_address = sample - {16'd0, delay[39:24]};

  dish_read_port #(
    .TAPS (TAPS)
  ) u_port0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_time        (sample),
    .phase              (phase),
    .delay_int          (delay[39:24]),
    .next_known         (1'b0),
    .next_address       ('0),
    .present            (present),
    .window_valid       (window0_valid),
    .window_write_index (window0_write_index),
    .window_run_start   (window0_run_start),
    .window_mature      (window0_mature),
    .read_en            (buffer0_read_en),
    .read_addr          (buffer0_read_addr),
    .read_data          (buffer0_read_data),
    .taps               (taps0),
    .underrun           (underrun0)
  );

  dish_read_port #(
    .TAPS (TAPS)
  ) u_port1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_time        (sample_late),
    .phase              (phase_late),
    .delay_int          (delay_int_late),
    .next_known         (1'b1),
    .next_address       (port0_address),
    .present            (present),
    .window_valid       (window1_valid),
    .window_write_index (window1_write_index),
    .window_run_start   (window1_run_start),
    .window_mature      (window1_mature),
    .read_en            (buffer1_read_en),
    .read_addr          (buffer1_read_addr),
    .read_data          (buffer1_read_data),
    .taps               (taps1),
    .underrun           (underrun1)
  );

  // Tap bus, two cycles after each main read
  assign taps       = phase ? taps1 : taps0;
  assign taps_pol   = phase;
  assign taps_valid = started[1];

  // Underrun counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count <= '0;
    end else if (underrun0 || underrun1) begin
      underrun_count <= underrun_count + {15'd0, underrun0} + {15'd0, underrun1};
    end
  end

endmodule
