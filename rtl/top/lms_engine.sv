// Serial pilot-directed LMS engine holding the sixteen master weights, on the LMS clock.
// A round that starts at sample time T0 keeps the eight taps f(T0) and the two errors e(T0),
// then one complex multiply-accumulate updates slot k = 8c + 2d + p in cycle a(T0) + 19 + k
// and the new weight is on the weight bus in a(T0) + 21 + k. Slots of dishes that were absent
// when the taps were taken are skipped in place. mu is latched in a(T0), and the map and the
// errors in a(T0) + 17. A round starts whenever the time bus marks one, and the top's control
// marks round starts at least 16 sample times apart. Register writes are refused while pilot
// windows are enabled and otherwise wait until no round is in flight. Pilot reads use the odd
// cycles of the pilot stores and do not wait, and bring-up loads use the bus cycles that
// rounds leave.
module lms_engine (
  input  logic             clk_lms,
  input  logic             rst_dsp_n,
  input  logic             test_mode,
  input  logic             time_phase,
  input  logic             time_round,
  input  logic [3:0]       dish_present,
  input  logic [3:0]       mu,
  input  logic             pilot_enable,
  input  logic [3:0]       tap_valid,
  input  logic [3:0]       tap_pol,
  input  logic [3:0][31:0] tap_data,
  input  logic             error_valid,
  input  logic [33:0]      error0,
  input  logic [33:0]      error1,
  input  logic             error_map,
  input  logic             error_round,
  output logic [3:0]       wt_valid,
  output logic [1:0]       wt_sel,
  output logic [31:0]      wt_data,
  input  logic [3:0]       weight_load_req,
  output logic [3:0]       weight_load_ack,
  input  logic             cfg_req,
  input  logic             cfg_we,
  input  logic [9:0]       cfg_addr,
  input  logic [31:0]      cfg_wdata,
  output logic             cfg_ack,
  output logic             cfg_err,
  output logic [31:0]      cfg_rdata,
  output logic             pilot_req,
  output logic             pilot_we,
  output logic             pilot_set,
  output logic [7:0]       pilot_index,
  output logic [31:0]      pilot_wdata,
  input  logic             pilot_ack,
  input  logic [31:0]      pilot_rdata,
  output logic             lms_busy
);

  localparam logic [4:0] CYCLE_TAP_POL0 = 5'd7;
  localparam logic [4:0] CYCLE_TAP_POL1 = 5'd8;
  localparam logic [4:0] CYCLE_MAC      = 5'd17;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_LOAD,
    ACCESS_PILOT
  } access_state_t;

  logic local_rst_q;
  logic rst_n;

  logic       front_active;
  logic [4:0] front_count;
  logic       round_begin;
  logic       capture_pol0;
  logic       capture_pol1;

  logic [7:0][31:0] tap_bank;
  logic [3:0]       tap_present;

  logic        mac_first;
  logic        mac_start;
  logic        mac_active;
  logic        mac_run;
  logic [3:0]  mac_slot;
  logic [3:0]  slot_now;
  logic [3:0]  mu_begin;
  logic [3:0]  mu_round;
  logic [33:0] error_set0;
  logic [33:0] error_set1;
  logic [33:0] error_operand;
  logic [31:0] tap_operand;

  logic               stage1_active;
  logic               stage1_valid;
  logic [3:0]         stage1_slot;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic signed [7:0]  tap_i_high;
  logic signed [8:0]  tap_i_low;
  logic signed [7:0]  tap_q_high;
  logic signed [8:0]  tap_q_low;
  logic signed [25:0] part_i_high;
  logic signed [25:0] part_i_low;
  logic signed [25:0] part_q_high;
  logic signed [25:0] part_q_low;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;

  logic               stage2_active;
  logic               stage2_valid;
  logic [3:0]         stage2_slot;
  logic signed [19:0] gradient_i;
  logic signed [19:0] gradient_q;

  logic        stage3_active;
  logic        stage3_valid;
  logic [3:0]  stage3_slot;
  logic [31:0] stage3_weight;
  logic [31:0] updated_weight;

  logic [31:0] master [16];
  logic [3:0]  read_slot;
  logic [31:0] master_read;
  logic [3:0]  access_slot;
  logic        write_enable;
  logic [3:0]  write_slot;
  logic [31:0] write_data;

  logic        busy_any;
  logic [3:0]  weight_target;
  logic [3:0]  loaded;
  logic [3:0]  load_pending;
  logic [3:0]  load_allowed;
  logic        load_start;
  logic [1:0]  load_start_dish;

  access_state_t access_state;
  logic [1:0]    load_dish;
  logic [1:0]    load_word;
  logic          load_send;
  logic          cfg_take;
  logic          cfg_is_pilot;
  logic [3:0]    cfg_slot;
  logic          cfg_refused;
  logic          cfg_weight_read;
  logic          cfg_weight_write;
  logic          cfg_pilot_start;
  logic          write_send;

  // The bridge holds the access fields until its acknowledge
  assign pilot_we    = cfg_we;
  assign pilot_set   = cfg_addr[8];
  assign pilot_index = cfg_addr[7:0];
  assign pilot_wdata = cfg_wdata;

  // Local reset stage on the gated clock
  always_ff @(posedge clk_lms or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      local_rst_q <= 1'b0;
    end else begin
      local_rst_q <= 1'b1;
    end
  end

  assign rst_n = test_mode ? rst_dsp_n : local_rst_q;

  // Round front, from a(T0) to the first slot
  assign round_begin  = time_round && !time_phase;
  assign capture_pol0 = front_active && (front_count == CYCLE_TAP_POL0);
  assign capture_pol1 = front_active && (front_count == CYCLE_TAP_POL1);

  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_count  <= '0;
      mac_first    <= 1'b0;
      mu_begin     <= '0;
    end else if (round_begin) begin
      front_active <= 1'b1;
      front_count  <= 5'd1;
      mu_begin     <= mu;
    end else if (front_active) begin
      front_active <= front_count != CYCLE_MAC;
      front_count  <= front_count + 5'd1;
      mac_first    <= front_count == CYCLE_MAC - 5'd1;
    end
  end

  // Tap snapshot bank
  // Entry 2d + p holds dish d's polarization p. The bank turns by one entry per slot, so the
  // multiplier always takes entry 0 and the bank is back in place after sixteen slots.
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      tap_bank    <= '0;
      tap_present <= '0;
    end else if (capture_pol0 || capture_pol1) begin
      for (int dish = 0; dish < 4; dish++) begin
        if (capture_pol0) begin
          tap_bank[2*dish]   <= (tap_valid[dish] && !tap_pol[dish]) ? tap_data[dish] : 32'd0;
          tap_present[dish]  <= dish_present[dish];
        end else begin
          tap_bank[2*dish+1] <= (tap_valid[dish] && tap_pol[dish]) ? tap_data[dish] : 32'd0;
        end
      end
    end else if (mac_run) begin
      tap_bank <= {tap_bank[0], tap_bank[7:1]};
    end
  end

  // Slot sequence
  // mu passes from mu_begin to mu_round at the first slot, because the last two slots of the
  // round before still use mu_round after the next round has begun.
  assign mac_start = mac_first && error_valid && error_round;
  assign mac_run   = mac_start || mac_active;
  assign slot_now  = mac_start ? 4'd0 : mac_slot;

  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      mac_active <= 1'b0;
      mac_slot   <= '0;
      mu_round   <= '0;
      error_set0 <= '0;
      error_set1 <= '0;
    end else if (mac_start) begin
      mac_active <= 1'b1;
      mac_slot   <= 4'd1;
      mu_round   <= mu_begin;
      error_set0 <= error_map ? error1 : error0;
      error_set1 <= error_map ? error0 : error1;
    end else if (mac_active) begin
      mac_active <= mac_slot != 4'd15;
      mac_slot   <= mac_slot + 4'd1;
    end
  end

  // Error of the slot's set; slot 0 takes it straight from the hub
  always_comb begin
    if (mac_first) begin
      error_operand = error_map ? error1 : error0;
    end else if (mac_slot[3]) begin
      error_operand = error_set1;
    end else begin
      error_operand = error_set0;
    end
  end

  assign tap_operand = tap_bank[0];

  // Multiply, first stage: each tap component split into a signed high and an unsigned low
  // byte, and the two products of each part of g summed at once
  assign error_i   = error_operand[33:17];
  assign error_q   = error_operand[16:0];
  assign tap_i_high = tap_operand[31:24];
  assign tap_i_low  = {1'b0, tap_operand[23:16]};
  assign tap_q_high = tap_operand[15:8];
  assign tap_q_low  = {1'b0, tap_operand[7:0]};

  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      stage1_active <= 1'b0;
      stage1_valid  <= 1'b0;
      stage1_slot   <= '0;
      part_i_high   <= '0;
      part_i_low    <= '0;
      part_q_high   <= '0;
      part_q_low    <= '0;
    end else begin
      stage1_active <= mac_run;
      stage1_valid  <= mac_run && tap_present[slot_now[2:1]];
      stage1_slot   <= slot_now;
      part_i_high   <= 26'(error_i * tap_i_high) + 26'(error_q * tap_q_high);
      part_i_low    <= 26'(error_i * tap_i_low) + 26'(error_q * tap_q_low);
      part_q_high   <= 26'(error_q * tap_i_high) - 26'(error_i * tap_q_high);
      part_q_low    <= 26'(error_q * tap_i_low) - 26'(error_i * tap_q_low);
    end
  end

  // Multiply, second stage: g = e * conj(x), kept from bit 14 up
  assign sum_i = (34'(part_i_high) <<< 8) + 34'(part_i_low);
  assign sum_q = (34'(part_q_high) <<< 8) + 34'(part_q_low);

  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      stage2_active <= 1'b0;
      stage2_valid  <= 1'b0;
      stage2_slot   <= '0;
      gradient_i    <= '0;
      gradient_q    <= '0;
    end else begin
      stage2_active <= stage1_active;
      stage2_valid  <= stage1_valid;
      stage2_slot   <= stage1_slot;
      gradient_i    <= 20'(sum_i >>> 14);
      gradient_q    <= 20'(sum_q >>> 14);
    end
  end

  // New weight component: sat16(w + rnd(g, 15 + mu)), written as (2w + (g >>> (14 + mu)) + 1) >>> 1
  function automatic logic [15:0] step(input logic [15:0] weight, input logic signed [19:0] gradient, input logic [3:0] shift);
    logic signed [19:0] scaled;
    logic signed [20:0] total;
    logic signed [19:0] halved;
    scaled = gradient >>> shift;
    total  = 21'(signed'({weight, 1'b1})) + 21'(scaled);
    halved = 20'(total >>> 1);
    if (halved > 20'sd32767) begin
      return 16'h7FFF;
    end else if (halved < -20'sd32768) begin
      return 16'h8000;
    end
    return halved[15:0];
  endfunction

  // One read port, taken by the update whenever the second stage holds a slot
  assign read_slot      = stage2_active ? stage2_slot : access_slot;
  assign master_read    = master[read_slot];
  assign updated_weight = {step(master_read[31:16], gradient_i, mu_round), step(master_read[15:0], gradient_q, mu_round)};

  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      stage3_active <= 1'b0;
      stage3_valid  <= 1'b0;
      stage3_slot   <= '0;
      stage3_weight <= '0;
    end else begin
      stage3_active <= stage2_active;
      stage3_valid  <= stage2_valid;
      stage3_slot   <= stage2_slot;
      if (stage2_valid) begin
        stage3_weight <= updated_weight;
      end
    end
  end

  // Busy from a(T0) + 1 to the last slot on the bus in a(T0) + 36
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      lms_busy <= 1'b0;
    end else begin
      lms_busy <= round_begin || front_active || mac_run || stage1_active || stage2_active || stage3_active;
    end
  end

  assign busy_any = lms_busy || round_begin || front_active || mac_run || stage1_active || stage2_active || stage3_active;

  // Port and load decisions
  assign cfg_is_pilot     = cfg_addr[9];
  assign cfg_slot         = cfg_addr[3:0];
  assign weight_target    = dish_present | loaded;
  assign load_pending     = weight_load_req & ~weight_load_ack;
  assign load_allowed     = load_pending & ~({4{busy_any}} & tap_present);
  assign load_start       = (access_state == ACCESS_IDLE) && (load_allowed != 4'd0);
  assign cfg_take         = (access_state == ACCESS_IDLE) && !load_start && cfg_req && !cfg_ack;
  assign cfg_refused      = cfg_take && cfg_we && pilot_enable;
  assign cfg_weight_read  = cfg_take && !cfg_we && !cfg_is_pilot && !stage2_active;
  assign cfg_weight_write = cfg_take && cfg_we && !pilot_enable && !cfg_is_pilot && !busy_any;
  assign cfg_pilot_start  = cfg_take && cfg_is_pilot && !cfg_refused && (!cfg_we || !busy_any);
  assign write_send       = cfg_weight_write && weight_target[cfg_slot[2:1]];
  assign load_send        = (access_state == ACCESS_LOAD) && !stage2_active && !stage3_valid;

  always_comb begin
    load_start_dish = 2'd0;
    for (int dish = 3; dish >= 0; dish--) begin
      if (load_allowed[dish]) begin
        load_start_dish = 2'(dish);
      end
    end
  end

  assign access_slot = (access_state == ACCESS_LOAD) ? {load_word[1], load_dish, load_word[0]} : cfg_slot;

  // Master weights, one write port
  assign write_enable = stage2_valid || cfg_weight_write;
  assign write_slot   = stage2_valid ? stage2_slot : cfg_slot;
  assign write_data   = stage2_valid ? updated_weight : cfg_wdata;

  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 16; slot++) begin
        master[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < 16; slot++) begin
        if (write_enable && (write_slot == 4'(slot))) begin
          master[slot] <= write_data;
        end
      end
    end
  end

  // Access sequencer
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      access_state    <= ACCESS_IDLE;
      load_dish       <= '0;
      load_word       <= '0;
      loaded          <= '0;
      weight_load_ack <= '0;
      cfg_ack         <= 1'b0;
      cfg_err         <= 1'b0;
      cfg_rdata       <= '0;
      pilot_req       <= 1'b0;
    end else begin
      weight_load_ack <= '0;
      cfg_ack         <= 1'b0;
      loaded          <= loaded & ~dish_present;

      case (access_state)
        ACCESS_IDLE: begin
          if (load_start) begin
            access_state <= ACCESS_LOAD;
            load_dish    <= load_start_dish;
            load_word    <= 2'd0;
          end else if (cfg_refused) begin
            cfg_ack <= 1'b1;
            cfg_err <= 1'b1;
          end else if (cfg_weight_read) begin
            cfg_ack   <= 1'b1;
            cfg_err   <= 1'b0;
            cfg_rdata <= master_read;
          end else if (cfg_weight_write) begin
            cfg_ack <= 1'b1;
            cfg_err <= 1'b0;
          end else if (cfg_pilot_start) begin
            access_state <= ACCESS_PILOT;
            pilot_req    <= 1'b1;
          end
        end

        ACCESS_LOAD: begin
          if (load_send) begin
            load_word <= load_word + 2'd1;
            if (load_word == 2'd3) begin
              access_state               <= ACCESS_IDLE;
              weight_load_ack[load_dish] <= 1'b1;
              loaded[load_dish]          <= 1'b1;
            end
          end
        end

        ACCESS_PILOT: begin
          if (pilot_ack) begin
            access_state <= ACCESS_IDLE;
            pilot_req    <= 1'b0;
            cfg_ack      <= 1'b1;
            cfg_err      <= 1'b0;
            cfg_rdata    <= pilot_rdata;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Weight bus: round updates first, then loads and register writes
  always_ff @(posedge clk_lms or negedge rst_n) begin
    if (!rst_n) begin
      wt_valid <= '0;
      wt_sel   <= '0;
      wt_data  <= '0;
    end else begin
      wt_valid <= '0;
      if (stage3_valid) begin
        wt_valid[stage3_slot[2:1]] <= 1'b1;
        wt_sel                     <= {stage3_slot[3], stage3_slot[0]};
        wt_data                    <= stage3_weight;
      end else if (load_send) begin
        wt_valid[load_dish] <= 1'b1;
        wt_sel              <= load_word;
        wt_data             <= master_read;
      end else if (write_send) begin
        wt_valid[cfg_slot[2:1]] <= 1'b1;
        wt_sel                  <= {cfg_slot[3], cfg_slot[0]};
        wt_data                 <= cfg_wdata;
      end
    end
  end

endmodule
