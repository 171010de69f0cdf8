// Reads of one polarization from its alignment buffer, and that polarization's FIR history.
// The main read in phase 0 fetches s = T - Dint, and the idle cycle after it fetches s + 1,
// which the next sample time's history takes if s then advances by two. A port that knows
// its next address in the idle cycle reads there only when that is so. Each read is checked
// one cycle later against the write index as seen, and gives zero outside the window. The
// new history is presented two cycles after the main read and kept for the next sample time.
module dish_read_port #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [31:0]          sample_time,
  input  logic                 phase,
  input  logic [15:0]          delay_int,
  input  logic                 next_known,
  input  logic [31:0]          next_address,
  input  logic                 present,
  input  logic                 window_valid,
  input  logic [31:0]          window_write_index,
  input  logic [31:0]          window_run_start,
  input  logic                 window_mature,
  output logic                 read_en,
  output logic [7:0]           read_addr,
  input  logic [31:0]          read_data,
  output logic [TAPS*32-1:0]   taps,
  output logic                 underrun
);

  localparam logic [31:0] GUARD_DISTANCE = 32'd248;

  logic [31:0] address;
  logic [31:0] read_address;
  logic [31:0] last_main;
  logic        skip_wanted;
  logic        skip_issued;
  logic        skip_used;

  logic [31:0] read_index;
  logic        read_issued;
  logic        read_was_main;

  logic [31:0] distance;
  logic [31:0] run_length;
  logic        good;

  logic [31:0] main_data;
  logic        main_good;
  logic [31:0] skip_data;
  logic        skip_good;
  logic        history_hold;
  logic        history_double;

  logic [31:0] main_sample;
  logic [31:0] skip_sample;
  logic [31:0] history [TAPS];
  logic [31:0] selected [TAPS];

  // Address of this cycle
  // Without its next address the idle read cannot wait for the next T, which a time load may
  // move by any step, so it fetches the sample after the last main read, and the next main
  // read decides its use.
  assign address      = sample_time - {16'd0, delay_int};
  assign read_address = phase ? last_main + 32'd1 : address;
  assign skip_wanted  = phase && (!next_known || (next_address == last_main + 32'd2));
  assign skip_used    = skip_issued && (address == last_main + 32'd2);
  assign read_en      = !phase || skip_wanted;
  assign read_addr    = read_address[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_main      <= '0;
      skip_issued    <= 1'b0;
      history_hold   <= 1'b0;
      history_double <= 1'b0;
    end else if (!phase) begin
      last_main      <= address;
      history_hold   <= address == last_main;
      history_double <= skip_used;
    end else begin
      skip_issued    <= skip_wanted;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_index    <= '0;
      read_issued   <= 1'b0;
      read_was_main <= 1'b0;
    end else begin
      read_index    <= read_address;
      read_issued   <= read_en;
      read_was_main <= !phase;
    end
  end

  // Validity, one cycle after the read
  assign distance   = window_write_index - read_index;
  assign run_length = window_write_index - window_run_start;
  assign good       = present
                   && window_valid
                   && (distance != 32'd0)
                   && (distance <= GUARD_DISTANCE)
                   && (window_mature || distance <= run_length);

  // Buffer output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_data <= '0;
      main_good <= 1'b0;
      skip_data <= '0;
      skip_good <= 1'b0;
    end else if (read_was_main) begin
      main_data <= read_data;
      main_good <= good;
    end else if (read_issued) begin
      skip_data <= read_data;
      skip_good <= good;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun <= 1'b0;
    end else begin
      underrun <= read_issued && present && !good && (read_was_main || skip_used);
    end
  end

  // History selection
  assign main_sample = main_good ? main_data : 32'd0;
  assign skip_sample = skip_good ? skip_data : 32'd0;

  always_comb begin
    selected[0] = history_hold ? history[0] : main_sample;

    if (history_hold) begin
      selected[1] = history[1];
    end else if (history_double) begin
      selected[1] = skip_sample;
    end else begin
      selected[1] = history[0];
    end

    for (int k = 2; k < TAPS; k++) begin
      if (history_hold) begin
        selected[k] = history[k];
      end else if (history_double) begin
        selected[k] = history[k-2];
      end else begin
        selected[k] = history[k-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < TAPS; k++) begin
        history[k] <= '0;
      end
    end else if (!phase) begin
      for (int k = 0; k < TAPS; k++) begin
        history[k] <= selected[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      taps[k*32 +: 32] = selected[k];
    end
  end

endmodule
