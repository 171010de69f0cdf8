// Beam sums and pilot error on the ungated core clock.
// The eight partial sums are registered as they arrive, two cycles of adders form each beam
// sum with its rounding, and the saturated beam sample y(T) is visible in a(T) + 16. One
// cycle later the error pilot - y leaves for the LMS engine, with the pilot selected by the
// map of T and zero outside pilot windows. A dish counts in y(T) when its dish_unmasked bit
// is 1 in cycle a(T) + 14.
module hub (
  input  logic             clk_dsp,
  input  logic             rst_dsp_n,
  input  logic [31:0]      time_sample,
  input  logic             time_phase,
  input  logic             time_swap,
  input  logic             time_window,
  input  logic             time_round,
  input  logic [3:0]       sum_valid,
  input  logic [3:0][23:0] sum_beam0_i,
  input  logic [3:0][23:0] sum_beam0_q,
  input  logic [3:0][23:0] sum_beam1_i,
  input  logic [3:0][23:0] sum_beam1_q,
  input  logic [3:0]       dish_unmasked,
  input  logic [31:0]      pilot0_data,
  input  logic [31:0]      pilot1_data,
  output logic             beam_valid,
  output logic [31:0]      beam_time,
  output logic [31:0]      beam0_data,
  output logic [31:0]      beam1_data,
  output logic             error_valid,
  output logic [33:0]      error0,
  output logic [33:0]      error1,
  output logic             error_map,
  output logic             error_round
);

  localparam int TIME_STAGES = 8;

  logic [TIME_STAGES-1:0][31:0] stage_sample;
  logic [TIME_STAGES-1:0]       stage_swap;
  logic [TIME_STAGES-1:0]       stage_window;
  logic [TIME_STAGES-1:0]       stage_round;
  logic [TIME_STAGES-1:0]       stage_valid;

  logic [3:0][23:0] input_beam0_i;
  logic [3:0][23:0] input_beam0_q;
  logic [3:0][23:0] input_beam1_i;
  logic [3:0][23:0] input_beam1_q;

  logic signed [25:0] pair_low_beam0_i;
  logic signed [25:0] pair_low_beam0_q;
  logic signed [25:0] pair_low_beam1_i;
  logic signed [25:0] pair_low_beam1_q;
  logic signed [25:0] pair_high_beam0_i;
  logic signed [25:0] pair_high_beam0_q;
  logic signed [25:0] pair_high_beam1_i;
  logic signed [25:0] pair_high_beam1_q;

  logic [31:0] pilot_beam0;
  logic [31:0] pilot_beam1;

  // Masked input to the first adder level
  function automatic logic signed [25:0] masked(input logic [23:0] value, input logic keep);
    logic signed [25:0] extended;
    extended = 26'(signed'(value));
    return keep ? extended : 26'sd0;
  endfunction

  // Rounded and saturated beam component, rnd(S, 5) with the rounding term already added
  function automatic logic [15:0] beam_component(input logic signed [25:0] low, input logic signed [25:0] high);
    logic signed [26:0] total;
    logic signed [21:0] shifted;
    total   = 27'(low) + 27'(high);
    shifted = 22'(total >>> 5);
    if (shifted > 22'sd32767) begin
      return 16'h7FFF;
    end else if (shifted < -22'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Pilot minus beam, 17 bits per component
  function automatic logic [33:0] error_word(input logic [31:0] pilot, input logic [31:0] beam);
    logic signed [16:0] error_i;
    logic signed [16:0] error_q;
    error_i = 17'(signed'(pilot[31:16])) - 17'(signed'(beam[31:16]));
    error_q = 17'(signed'(pilot[15:0])) - 17'(signed'(beam[15:0]));
    return {error_i, error_q};
  endfunction

  // Time of each sample in flight, one stage per sample time
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      stage_sample <= '0;
      stage_swap   <= '0;
      stage_window <= '0;
      stage_round  <= '0;
      stage_valid  <= '0;
    end else if (!time_phase) begin
      stage_sample <= {stage_sample[TIME_STAGES-2:0], time_sample};
      stage_swap   <= {stage_swap[TIME_STAGES-2:0], time_swap};
      stage_window <= {stage_window[TIME_STAGES-2:0], time_window};
      stage_round  <= {stage_round[TIME_STAGES-2:0], time_round};
      stage_valid  <= {stage_valid[TIME_STAGES-2:0], 1'b1};
    end
  end

  // Input registers
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      input_beam0_i <= '0;
      input_beam0_q <= '0;
      input_beam1_i <= '0;
      input_beam1_q <= '0;
    end else begin
      for (int dish = 0; dish < 4; dish++) begin
        if (sum_valid[dish]) begin
          input_beam0_i[dish] <= sum_beam0_i[dish];
          input_beam0_q[dish] <= sum_beam0_q[dish];
          input_beam1_i[dish] <= sum_beam1_i[dish];
          input_beam1_q[dish] <= sum_beam1_q[dish];
        end
      end
    end
  end

  // First adder level, rounding term in the upper pair
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      pair_low_beam0_i  <= '0;
      pair_low_beam0_q  <= '0;
      pair_low_beam1_i  <= '0;
      pair_low_beam1_q  <= '0;
      pair_high_beam0_i <= '0;
      pair_high_beam0_q <= '0;
      pair_high_beam1_i <= '0;
      pair_high_beam1_q <= '0;
    end else begin
      pair_low_beam0_i  <= masked(input_beam0_i[0], dish_unmasked[0]) + masked(input_beam0_i[1], dish_unmasked[1]);
      pair_low_beam0_q  <= masked(input_beam0_q[0], dish_unmasked[0]) + masked(input_beam0_q[1], dish_unmasked[1]);
      pair_low_beam1_i  <= masked(input_beam1_i[0], dish_unmasked[0]) + masked(input_beam1_i[1], dish_unmasked[1]);
      pair_low_beam1_q  <= masked(input_beam1_q[0], dish_unmasked[0]) + masked(input_beam1_q[1], dish_unmasked[1]);
      pair_high_beam0_i <= masked(input_beam0_i[2], dish_unmasked[2]) + masked(input_beam0_i[3], dish_unmasked[3]) + 26'sd16;
      pair_high_beam0_q <= masked(input_beam0_q[2], dish_unmasked[2]) + masked(input_beam0_q[3], dish_unmasked[3]) + 26'sd16;
      pair_high_beam1_i <= masked(input_beam1_i[2], dish_unmasked[2]) + masked(input_beam1_i[3], dish_unmasked[3]) + 26'sd16;
      pair_high_beam1_q <= masked(input_beam1_q[2], dish_unmasked[2]) + masked(input_beam1_q[3], dish_unmasked[3]) + 26'sd16;
    end
  end

  // Beam samples
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      beam0_data <= '0;
      beam1_data <= '0;
      beam_valid <= 1'b0;
    end else begin
      beam0_data <= {beam_component(pair_low_beam0_i, pair_high_beam0_i), beam_component(pair_low_beam0_q, pair_high_beam0_q)};
      beam1_data <= {beam_component(pair_low_beam1_i, pair_high_beam1_i), beam_component(pair_low_beam1_q, pair_high_beam1_q)};
      beam_valid <= time_phase & stage_valid[TIME_STAGES-1];
    end
  end

  assign beam_time = stage_sample[TIME_STAGES-1];

  // Pilot of each beam's set, zero outside windows
  always_comb begin
    pilot_beam0 = '0;
    pilot_beam1 = '0;
    if (stage_window[TIME_STAGES-1]) begin
      pilot_beam0 = stage_swap[TIME_STAGES-1] ? pilot1_data : pilot0_data;
      pilot_beam1 = stage_swap[TIME_STAGES-1] ? pilot0_data : pilot1_data;
    end
  end

  // Error registers
  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      error0      <= '0;
      error1      <= '0;
      error_valid <= 1'b0;
      error_map   <= 1'b0;
      error_round <= 1'b0;
    end else begin
      error0      <= error_word(pilot_beam0, beam0_data);
      error1      <= error_word(pilot_beam1, beam1_data);
      error_valid <= beam_valid;
      error_map   <= stage_swap[TIME_STAGES-1];
      error_round <= stage_round[TIME_STAGES-1] & beam_valid;
    end
  end

endmodule
