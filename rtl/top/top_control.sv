// Control registers, timebase, pilot-window schedule, beam swap, dish bring-up and shut-down,
// and the six regional gate enables, all on the ungated core clock.
// A sample time is two cycles: the even cycle prepares the next sample time and its seconds and
// count, the odd cycle decides window, round and swap for it, and the end of the odd cycle
// commits them all to the time bus together. A TIME load uses seconds times 67,500,000 formed
// bit-serially after each write of the holding registers. Each gate enable is a register fed
// from the control state, so it changes one cycle before the gated logic needs its clock.
module top_control (
  input  logic        clk_dsp,
  input  logic        rst_n,
  input  logic        ctl_req,
  input  logic        ctl_we,
  input  logic [5:0]  ctl_addr,
  input  logic [31:0] ctl_wdata,
  output logic        ctl_ack,
  output logic [31:0] ctl_rdata,
  input  logic        release_hold,
  input  logic        pkt_partner_reset,
  input  logic        lms_busy,
  input  logic        lms_access,
  input  logic [3:0]  dish_access,
  input  logic [3:0]  dish_idle,
  input  logic [3:0]  weight_load_ack,
  input  logic        pack_active,
  input  logic [15:0] pack_sent0,
  input  logic [15:0] pack_sent1,
  input  logic [15:0] pack_drop0,
  input  logic [15:0] pack_drop1,
  output logic [31:0] time_sample,
  output logic [3:0][31:0] dish_time,
  output logic        time_phase,
  output logic        time_swap,
  output logic        time_window,
  output logic        time_round,
  output logic [31:0] frame_time,
  output logic [31:0] frame_seconds,
  output logic [31:0] frame_count,
  output logic [3:0]  dish_present,
  output logic [3:0]  dish_unmasked,
  output logic [3:0]  weight_load_req,
  output logic [3:0]  mu,
  output logic        pilot_enable,
  output logic        output_enable,
  output logic [31:0] beam0_id,
  output logic [31:0] beam1_id,
  output logic [23:0] class_oui,
  output logic [3:0]  gate_dish,
  output logic        gate_lms,
  output logic        gate_pack
);

  localparam logic [31:0] ID_VALUE        = 32'h4C59_4348;
  localparam logic [7:0]  BASE_REVISION   = 8'd4;
  localparam logic [7:0]  METAL_REVISION  = 8'd0;
  localparam logic [31:0] SAMPLES_PER_SEC = 32'd67_500_000;
  localparam logic [31:0] LAST_COUNT      = 32'd67_499_999;
  localparam logic [4:0]  ROUND_TAIL      = 5'd18;
  localparam logic [4:0]  ROUND_SPACED    = 5'd3;
  localparam logic [4:0]  LMS_TAIL        = 5'd24;
  localparam logic [31:0] LEAD_SAMPLES    = 32'd16;

  localparam logic [2:0] DISH_ABSENT   = 3'd0;
  localparam logic [2:0] DISH_OPEN     = 3'd1;
  localparam logic [2:0] DISH_LOAD     = 3'd2;
  localparam logic [2:0] DISH_FLUSH    = 3'd3;
  localparam logic [2:0] DISH_PRESENT  = 3'd4;
  localparam logic [2:0] DISH_SHUTDOWN = 3'd5;

  // Register words
  localparam logic [5:0] WORD_ID           = 6'd0;
  localparam logic [5:0] WORD_CTRL         = 6'd1;
  localparam logic [5:0] WORD_STATUS       = 6'd2;
  localparam logic [5:0] WORD_REVISION     = 6'd3;
  localparam logic [5:0] WORD_TIME_SEC     = 6'd4;
  localparam logic [5:0] WORD_TIME_COUNT   = 6'd5;
  localparam logic [5:0] WORD_TIME_LOAD    = 6'd6;
  localparam logic [5:0] WORD_TIME_SAMPLE  = 6'd7;
  localparam logic [5:0] WORD_PILOT_START  = 6'd8;
  localparam logic [5:0] WORD_PILOT_LENGTH = 6'd9;
  localparam logic [5:0] WORD_PILOT_PERIOD = 6'd10;
  localparam logic [5:0] WORD_SWAP_TIME    = 6'd12;
  localparam logic [5:0] WORD_SWAP_CANCEL  = 6'd13;
  localparam logic [5:0] WORD_BEAM0_ID     = 6'd16;
  localparam logic [5:0] WORD_BEAM1_ID     = 6'd17;
  localparam logic [5:0] WORD_CLASS_OUI    = 6'd18;
  localparam logic [5:0] WORD_PACK_SENT0   = 6'd20;
  localparam logic [5:0] WORD_PACK_SENT1   = 6'd21;
  localparam logic [5:0] WORD_PACK_DROP0   = 6'd22;
  localparam logic [5:0] WORD_PACK_DROP1   = 6'd23;

  logic [3:0]  dish_enable;
  logic [3:0]  dish_enable_next;
  logic [3:0]  dish_tracking;
  logic        ctl_phase;
  logic        access;
  logic        write_access;
  logic        load_write;
  logic [31:0] seconds;
  logic [31:0] count;
  logic [31:0] hold_seconds;
  logic [31:0] hold_count;
  logic [31:0] next_sample;
  logic [31:0] next_seconds;
  logic [31:0] next_count;
  logic        count_end;
  logic        load_pending;

  logic [31:0] product;
  logic [31:0] multiplier;
  logic [5:0]  product_steps;
  logic        product_ready;

  logic [31:0] pilot_start;
  logic [31:0] pilot_length;
  logic [31:0] pilot_period;
  logic [31:0] window_start;
  logic        window_armed;
  logic        window_rearm;
  logic [31:0] window_left;
  logic [31:0] lead_distance;
  logic        window_open;
  logic        window_next;
  logic        round_next;
  logic        round_running;
  logic [4:0]  round_left;
  logic [4:0]  lms_tail;
  logic        lead;

  logic [31:0] swap_time;
  logic        swap_armed;
  logic        swap_due;
  logic        swap_hit;
  logic        swap_apply;

  logic [2:0]  dish_state [4];
  logic [5:0]  dish_timer [4];

  logic [7:0]  metal_revision;

  // Metal revision. Each bit is a tie cell of its own, so that a metal-only change can move
  // it to the spare tie of the other value placed beside it.
  metal_tie #(
    .VALUE (METAL_REVISION[0])
  ) u_metal_revision0 (
    .value (metal_revision[0])
  );

  metal_tie #(
    .VALUE (METAL_REVISION[1])
  ) u_metal_revision1 (
    .value (metal_revision[1])
  );

  metal_tie #(
    .VALUE (METAL_REVISION[2])
  ) u_metal_revision2 (
    .value (metal_revision[2])
  );

  metal_tie #(
    .VALUE (METAL_REVISION[3])
  ) u_metal_revision3 (
    .value (metal_revision[3])
  );

  metal_tie #(
    .VALUE (METAL_REVISION[4])
  ) u_metal_revision4 (
    .value (metal_revision[4])
  );

  metal_tie #(
    .VALUE (METAL_REVISION[5])
  ) u_metal_revision5 (
    .value (metal_revision[5])
  );

  metal_tie #(
    .VALUE (METAL_REVISION[6])
  ) u_metal_revision6 (
    .value (metal_revision[6])
  );

  metal_tie #(
    .VALUE (METAL_REVISION[7])
  ) u_metal_revision7 (
    .value (metal_revision[7])
  );

  // Register access
  assign access       = ctl_req && !ctl_ack;
  assign load_write   = ctl_we && (ctl_addr == WORD_TIME_LOAD) && ctl_wdata[0];
  assign write_access = access && ctl_we && (!load_write || product_ready);

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      ctl_ack   <= 1'b0;
      ctl_rdata <= 32'd0;
    end else begin
      ctl_ack <= access && (!load_write || product_ready);
      case (ctl_addr)
        WORD_ID:           ctl_rdata <= ID_VALUE;
        WORD_CTRL:         ctl_rdata <= {20'd0, mu, 2'd0, pilot_enable, output_enable, dish_enable};
        WORD_STATUS:       ctl_rdata <= {19'd0, pack_active, swap_armed, time_swap, lms_busy,
                                         time_window, dish_unmasked, dish_present};
        WORD_REVISION:     ctl_rdata <= {16'd0, BASE_REVISION, metal_revision};
        WORD_TIME_SEC:     ctl_rdata <= seconds;
        WORD_TIME_COUNT:   ctl_rdata <= count;
        WORD_TIME_SAMPLE:  ctl_rdata <= time_sample;
        WORD_PILOT_START:  ctl_rdata <= pilot_start;
        WORD_PILOT_LENGTH: ctl_rdata <= pilot_length;
        WORD_PILOT_PERIOD: ctl_rdata <= pilot_period;
        WORD_SWAP_TIME:    ctl_rdata <= swap_time;
        WORD_BEAM0_ID:     ctl_rdata <= beam0_id;
        WORD_BEAM1_ID:     ctl_rdata <= beam1_id;
        WORD_CLASS_OUI:    ctl_rdata <= {8'd0, class_oui};
        WORD_PACK_SENT0:   ctl_rdata <= {16'd0, pack_sent0};
        WORD_PACK_SENT1:   ctl_rdata <= {16'd0, pack_sent1};
        WORD_PACK_DROP0:   ctl_rdata <= {16'd0, pack_drop0};
        WORD_PACK_DROP1:   ctl_rdata <= {16'd0, pack_drop1};
        default:           ctl_rdata <= 32'd0;
      endcase
    end
  end

  // Plain configuration registers
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      dish_enable   <= 4'd0;
      output_enable <= 1'b0;
      pilot_enable  <= 1'b0;
      mu            <= 4'd0;
      pilot_start   <= 32'd0;
      pilot_length  <= 32'd0;
      pilot_period  <= 32'd0;
      beam0_id      <= 32'd0;
      beam1_id      <= 32'd0;
      class_oui     <= 24'd0;
      hold_seconds  <= 32'd0;
      hold_count    <= 32'd0;
    end else if (write_access) begin
      case (ctl_addr)
        WORD_CTRL: begin
          dish_enable   <= ctl_wdata[3:0];
          output_enable <= ctl_wdata[4];
          pilot_enable  <= ctl_wdata[5];
          mu            <= ctl_wdata[11:8];
        end
        WORD_TIME_SEC:     hold_seconds <= ctl_wdata;
        WORD_TIME_COUNT:   hold_count   <= ctl_wdata;
        WORD_PILOT_START:  pilot_start  <= ctl_wdata;
        WORD_PILOT_LENGTH: pilot_length <= ctl_wdata;
        WORD_PILOT_PERIOD: pilot_period <= ctl_wdata;
        WORD_BEAM0_ID:     beam0_id     <= ctl_wdata;
        WORD_BEAM1_ID:     beam1_id     <= ctl_wdata;
        WORD_CLASS_OUI:    class_oui    <= ctl_wdata[23:0];
        default: begin
        end
      endcase
    end
  end

  // Load value, seconds times 67,500,000 plus count, one bit of seconds per cycle
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      product       <= 32'd0;
      multiplier    <= 32'd0;
      product_steps <= 6'd0;
      product_ready <= 1'b1;
    end else if (write_access && (ctl_addr == WORD_TIME_SEC || ctl_addr == WORD_TIME_COUNT)) begin
      product       <= 32'd0;
      multiplier    <= (ctl_addr == WORD_TIME_SEC) ? ctl_wdata : hold_seconds;
      product_steps <= 6'd33;
      product_ready <= 1'b0;
    end else if (product_steps > 6'd1) begin
      product       <= {product[30:0], 1'b0} + (multiplier[31] ? SAMPLES_PER_SEC : 32'd0);
      multiplier    <= {multiplier[30:0], 1'b0};
      product_steps <= product_steps - 6'd1;
    end else if (product_steps == 6'd1) begin
      product       <= product + hold_count;
      product_steps <= 6'd0;
      product_ready <= 1'b1;
    end
  end

  // Next sample time, in the even cycle
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      ctl_phase    <= 1'b0;
      next_sample  <= 32'd0;
      next_seconds <= 32'd0;
      next_count   <= 32'd0;
      load_pending <= 1'b0;
    end else begin
      ctl_phase <= ~ctl_phase;

      if (!ctl_phase) begin
        if (load_pending) begin
          next_sample  <= product;
          next_seconds <= hold_seconds;
          next_count   <= hold_count;
          load_pending <= 1'b0;
        end else begin
          next_sample <= time_sample + 32'd1;
          if (count_end) begin
            next_seconds <= seconds + 32'd1;
            next_count   <= 32'd0;
          end else begin
            next_seconds <= seconds;
            next_count   <= count + 32'd1;
          end
        end
      end

      if (write_access && load_write) begin
        load_pending <= 1'b1;
      end
    end
  end

  // The second ends at a count of LAST_COUNT or more. next_count changes only at the end of
  // the even cycle and count takes it at the end of the odd one, so this register holds
  // count >= LAST_COUNT whenever the even cycle reads it.
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      count_end <= 1'b0;
    end else begin
      count_end <= (next_count >= LAST_COUNT);
    end
  end

  // Window, round and swap for the next sample time, in the odd cycle
  // A round start fewer than 16 sample times after the last, which only a time load makes, is
  // skipped, because the engine runs one round at a time. The decision of the sample time k
  // after a round start sees round_left = ROUND_TAIL + 1 - k, so ROUND_SPACED is its value
  // for k = 16.
  assign window_open   = pilot_enable && window_armed && (next_sample == window_start);
  assign window_next   = pilot_enable && (window_open ? (pilot_length != 32'd0) : (window_left != 32'd0));
  assign round_next    = window_next && (next_sample[3:0] == 4'd0) && (round_left <= ROUND_SPACED);
  assign round_running = round_next || (round_left != 5'd0);
  assign lead_distance = window_start - next_sample;
  assign swap_hit      = swap_armed && (next_sample == swap_time);
  assign swap_apply    = (swap_due || swap_hit) && !window_next && !round_running && !lms_busy;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      time_sample   <= 32'd0;
      time_window   <= 1'b0;
      time_round    <= 1'b0;
      time_swap     <= 1'b0;
      seconds       <= 32'd0;
      count         <= 32'd0;
      frame_time    <= 32'd0;
      frame_seconds <= 32'd0;
      frame_count   <= 32'd0;
      window_start  <= 32'd0;
      window_armed  <= 1'b0;
      window_rearm  <= 1'b0;
      window_left   <= 32'd0;
      round_left    <= 5'd0;
      lms_tail      <= 5'd0;
      lead          <= 1'b0;
      swap_time     <= 32'd0;
      swap_armed    <= 1'b0;
      swap_due      <= 1'b0;
    end else begin
      if (ctl_phase) begin
        time_sample <= next_sample;
        seconds     <= next_seconds;
        count       <= next_count;
        time_window <= window_next;
        time_round  <= round_next;

        if (next_sample[6:0] == 7'd0) begin
          frame_time    <= next_sample;
          frame_seconds <= next_seconds;
          frame_count   <= next_count;
        end

        // Window length
        if (!pilot_enable) begin
          window_left <= 32'd0;
        end else if (window_open) begin
          window_left <= (pilot_length == 32'd0) ? 32'd0 : pilot_length - 32'd1;
        end else if (window_left != 32'd0) begin
          window_left <= window_left - 32'd1;
        end

        // Next start, where a written start replaces the advance of an opening
        if (!pilot_enable) begin
          window_armed <= 1'b0;
        end else if (window_rearm) begin
          window_start <= pilot_start;
          window_armed <= 1'b1;
          window_rearm <= 1'b0;
        end else if (window_open) begin
          if (pilot_period == 32'd0) begin
            window_armed <= 1'b0;
          end else begin
            window_start <= window_start + pilot_period;
          end
        end

        lead <= pilot_enable && window_armed && (lead_distance <= LEAD_SAMPLES);

        // Round and engine tail
        if (round_next) begin
          round_left <= ROUND_TAIL;
        end else if (round_left != 5'd0) begin
          round_left <= round_left - 5'd1;
        end

        if (window_next) begin
          lms_tail <= LMS_TAIL;
        end else if (lms_tail != 5'd0) begin
          lms_tail <= lms_tail - 5'd1;
        end

        // Swap, deferred while a window or round is active
        if (swap_apply) begin
          time_swap  <= ~time_swap;
          swap_armed <= 1'b0;
          swap_due   <= 1'b0;
        end else if (swap_hit) begin
          swap_due <= 1'b1;
        end
      end

      // Register writes that restart the schedule or the swap
      if (write_access) begin
        if ((ctl_addr == WORD_CTRL && ctl_wdata[5] && !pilot_enable) || ctl_addr == WORD_PILOT_START) begin
          window_rearm <= 1'b1;
        end
        if (ctl_addr == WORD_SWAP_TIME) begin
          swap_time  <= ctl_wdata;
          swap_armed <= 1'b1;
          swap_due   <= 1'b0;
        end
        if (ctl_addr == WORD_SWAP_CANCEL && ctl_wdata[0]) begin
          swap_armed <= 1'b0;
          swap_due   <= 1'b0;
        end
      end
    end
  end

  assign time_phase = ctl_phase;

  // Partition time buses
  // A partition's bus carries T while its dish is present. From the fall of ctl_present it
  // counts on by one each sample time and a time load does not move it, so the catch-up after
  // the partition's clock restarts adds the rate once for each sample time that passed. The
  // bus returns to T at the first sample time after ctl_present rises, which the partition
  // takes as one update. A bus follows T only while CTRL keeps the dish enabled in this
  // cycle and the next, so every value of T, a load's included, reaches the partition while
  // ctl_present is 1.
  assign dish_enable_next = (write_access && ctl_addr == WORD_CTRL) ? ctl_wdata[3:0] : dish_enable;
  assign dish_tracking    = dish_present & dish_enable & dish_enable_next;

  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      dish_time <= '0;
    end else if (ctl_phase) begin
      for (int dish = 0; dish < 4; dish++) begin
        dish_time[dish] <= dish_tracking[dish] ? next_sample : dish_time[dish] + 32'd1;
      end
    end
  end

  // Dish bring-up and shut-down
  for (genvar dish = 0; dish < 4; dish++) begin : g_dish
    always_ff @(posedge clk_dsp or negedge rst_n) begin
      if (!rst_n) begin
        dish_state[dish]      <= DISH_ABSENT;
        dish_timer[dish]      <= 6'd0;
        dish_present[dish]    <= 1'b0;
        dish_unmasked[dish]   <= 1'b0;
        weight_load_req[dish] <= 1'b0;
      end else begin
        if (dish_timer[dish] != 6'd0) begin
          dish_timer[dish] <= dish_timer[dish] - 6'd1;
        end

        case (dish_state[dish])
          DISH_ABSENT: begin
            if (dish_enable[dish]) begin
              dish_state[dish] <= DISH_OPEN;
              dish_timer[dish] <= 6'd48;
            end
          end

          // Gate open, weights then follow from the master copies
          // The gate is open for 48 cycles before the load, because the partition brings an
          // absent dish's delay forward within 40 cycles of its clock restarting.
          DISH_OPEN: begin
            if (dish_timer[dish] == 6'd0) begin
              dish_state[dish]      <= DISH_LOAD;
              weight_load_req[dish] <= 1'b1;
            end
          end

          DISH_LOAD: begin
            if (weight_load_ack[dish]) begin
              weight_load_req[dish] <= 1'b0;
              if (dish_enable[dish]) begin
                dish_state[dish]   <= DISH_FLUSH;
                dish_present[dish] <= 1'b1;
                dish_timer[dish]   <= 6'd32;
              end else begin
                dish_state[dish] <= DISH_SHUTDOWN;
                dish_timer[dish] <= 6'd16;
              end
            end
          end

          // Sixteen sample times for the pipeline to flush before the hub adds the dish
          DISH_FLUSH: begin
            if (!dish_enable[dish]) begin
              dish_state[dish]   <= DISH_SHUTDOWN;
              dish_present[dish] <= 1'b0;
              dish_timer[dish]   <= 6'd16;
            end else if (dish_timer[dish] == 6'd0) begin
              dish_state[dish]    <= DISH_PRESENT;
              dish_unmasked[dish] <= 1'b1;
            end
          end

          DISH_PRESENT: begin
            if (!dish_enable[dish]) begin
              dish_state[dish]    <= DISH_SHUTDOWN;
              dish_present[dish]  <= 1'b0;
              dish_unmasked[dish] <= 1'b0;
              dish_timer[dish]    <= 6'd16;
            end
          end

          // The idle flag is trusted only after present has crossed and come back
          DISH_SHUTDOWN: begin
            if (dish_timer[dish] == 6'd0 && dish_idle[dish]) begin
              dish_state[dish] <= DISH_ABSENT;
            end
          end

          default: begin
            dish_state[dish] <= DISH_ABSENT;
          end
        endcase
      end
    end
  end

  // Regional gate enables, open from reset until every partition has left reset
  always_ff @(posedge clk_dsp or negedge rst_n) begin
    if (!rst_n) begin
      gate_dish <= 4'hF;
      gate_lms  <= 1'b1;
      gate_pack <= 1'b1;
    end else begin
      for (int dish = 0; dish < 4; dish++) begin
        gate_dish[dish] <= release_hold || (dish_state[dish] != DISH_ABSENT) || dish_access[dish]
                           || pkt_partner_reset;
      end
      gate_lms  <= release_hold || lead || time_window || (lms_tail != 5'd0) || round_running
                   || lms_busy || lms_access || (weight_load_req != 4'd0);
      gate_pack <= release_hold || output_enable || pack_active || pkt_partner_reset;
    end
  end

endmodule
