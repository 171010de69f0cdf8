// Core-clock side of the register access crossing, with the decode to the register targets.
// A new request toggle from the AHB side starts one access with its held address and data. The
// access goes to the control registers, the LMS engine (weights and pilots) or one partition,
// holding req until that target acknowledges. The gated targets get their gate request a cycle
// before req and keep it a few cycles after, so they are clocked when req rises and falls. A
// reset of either side clears the crossing state, and an access that a reset interrupted still
// completes towards its target but is never acknowledged. A read of a packet-side counter is
// refused while the packet side is seen in reset, and ends with an error if that reset comes
// before the target answers.
module cfg_bridge (
  input  logic             clk_dsp,
  input  logic             dsp_rst_n,
  input  logic             bridge_rst_n,
  input  logic             answer_rst_n,
  input  logic             pkt_reset,
  input  logic             req_toggle,
  input  logic [12:0]      req_addr,
  input  logic             req_write,
  input  logic [31:0]      req_wdata,
  output logic             ack_toggle,
  output logic [31:0]      ack_rdata,
  output logic             ack_error,
  output logic             ctl_req,
  output logic             lms_req,
  output logic [3:0]       dish_req,
  output logic             target_we,
  output logic [9:0]       target_addr,
  output logic [31:0]      target_wdata,
  input  logic             ctl_ack,
  input  logic [31:0]      ctl_rdata,
  input  logic             lms_ack,
  input  logic [31:0]      lms_rdata,
  input  logic             lms_err,
  input  logic [3:0]       dish_ack,
  input  logic [3:0][31:0] dish_rdata,
  output logic             lms_access,
  output logic [3:0]       dish_access
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PREPARE,
    STATE_REQUEST,
    STATE_TAIL,
    STATE_REFUSE
  } state_t;

  localparam logic [1:0] TARGET_CONTROL = 2'd0;
  localparam logic [1:0] TARGET_LMS     = 2'd1;
  localparam logic [1:0] TARGET_DISH    = 2'd2;
  localparam logic [1:0] TARGET_NONE    = 2'd3;

  // Word addresses of the packet-side counters
  localparam logic [9:0] WORD_PACK_SENT0    = 10'h014;
  localparam logic [9:0] WORD_PACK_SENT1    = 10'h015;
  localparam logic [9:0] WORD_COUNT_GOOD    = 10'h204;
  localparam logic [9:0] WORD_COUNT_BAD     = 10'h205;
  localparam logic [9:0] WORD_COUNT_ORDER   = 10'h206;
  localparam logic [9:0] WORD_COUNT_DISCARD = 10'h207;
  localparam logic [9:0] WORD_COUNT_RESYNC  = 10'h209;

  state_t      state;
  logic        req_sync;
  logic        seen_toggle;
  logic        owner;
  logic        start;
  logic        finish;
  logic [1:0]  target;
  logic [1:0]  target_q;
  logic [1:0]  dish_index;
  logic [1:0]  dish_q;
  logic [1:0]  tail_count;
  logic        any_ack;
  logic [31:0] result_data;
  logic        result_error;
  logic        counter_read;
  logic        counter_q;
  logic        refused;
  logic        answer_error;

  sync_2ff u_sync_req (
    .clk   (clk_dsp),
    .rst_n (bridge_rst_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  // Decode
  assign dish_index = req_addr[11:10] - 2'd1;

  always_comb begin
    target = TARGET_NONE;
    if (req_addr[12:10] == 3'd0) begin
      if (req_addr[9:6] == 4'h0) begin
        target = TARGET_CONTROL;
      end else if (req_addr[9:4] == 6'b000100 || req_addr[9]) begin
        target = TARGET_LMS;
      end
    end else if (req_addr[12:10] <= 3'd4) begin
      target = TARGET_DISH;
    end
  end

  // Packet-side counter reads
  always_comb begin
    counter_read = 1'b0;
    if (!req_write) begin
      if (target == TARGET_CONTROL) begin
        counter_read = (req_addr[9:0] == WORD_PACK_SENT0) || (req_addr[9:0] == WORD_PACK_SENT1);
      end else if (target == TARGET_DISH) begin
        counter_read = (req_addr[9:0] == WORD_COUNT_GOOD) || (req_addr[9:0] == WORD_COUNT_BAD)
                       || (req_addr[9:0] == WORD_COUNT_ORDER) || (req_addr[9:0] == WORD_COUNT_DISCARD)
                       || (req_addr[9:0] == WORD_COUNT_RESYNC);
      end
    end
  end

  assign start  = (state == STATE_IDLE) && (req_sync != seen_toggle);
  assign finish = (state == STATE_REQUEST && any_ack) || (state == STATE_REFUSE);

  // Answer of the selected target
  always_comb begin
    any_ack      = 1'b0;
    result_data  = 32'd0;
    result_error = 1'b0;
    case (target_q)
      TARGET_CONTROL: begin
        any_ack     = ctl_ack;
        result_data = ctl_rdata;
      end
      TARGET_LMS: begin
        any_ack      = lms_ack;
        result_data  = lms_rdata;
        result_error = lms_err;
      end
      TARGET_DISH: begin
        any_ack     = dish_ack[dish_q];
        result_data = dish_rdata[dish_q];
      end
      default: begin
        result_error = 1'b1;
      end
    endcase
  end

  assign answer_error = result_error || refused || (counter_q && pkt_reset);

  // Crossing state, cleared by a reset of either side
  always_ff @(posedge clk_dsp or negedge bridge_rst_n) begin
    if (!bridge_rst_n) begin
      seen_toggle <= 1'b0;
      owner       <= 1'b0;
      ack_toggle  <= 1'b0;
    end else begin
      if (start) begin
        seen_toggle <= req_sync;
        owner       <= 1'b1;
      end else if (finish && owner) begin
        owner      <= 1'b0;
        ack_toggle <= seen_toggle;
      end
    end
  end

  // The answer is qualified by the acknowledge toggle and read on hclk without a synchronizer.
  // A core reset clears the toggle but must leave the answer alone, because an acknowledge
  // that is already crossing would otherwise complete with cleared data.
  always_ff @(posedge clk_dsp or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      ack_rdata <= 32'd0;
      ack_error <= 1'b0;
    end else if (finish && owner) begin
      ack_rdata <= result_data;
      ack_error <= answer_error;
    end
  end

  // Target handshake
  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      state        <= STATE_IDLE;
      target_q     <= TARGET_NONE;
      dish_q       <= 2'd0;
      target_we    <= 1'b0;
      target_addr  <= 10'd0;
      target_wdata <= 32'd0;
      ctl_req      <= 1'b0;
      lms_req      <= 1'b0;
      dish_req     <= 4'b0000;
      lms_access   <= 1'b0;
      dish_access  <= 4'b0000;
      tail_count   <= 2'd0;
      counter_q    <= 1'b0;
      refused      <= 1'b0;
    end else begin
      if (start) begin
        counter_q <= counter_read;
        refused   <= 1'b0;
      end else if (counter_q && pkt_reset && state != STATE_IDLE) begin
        refused <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start && counter_read && pkt_reset) begin
            target_q <= TARGET_NONE;
            state    <= STATE_REFUSE;
          end else if (start) begin
            target_q     <= target;
            dish_q       <= dish_index;
            target_we    <= req_write;
            target_addr  <= req_addr[9:0];
            // The request's write data has no reset and is loaded by writes alone
            if (req_write) begin
              target_wdata <= req_wdata;
            end
            case (target)
              TARGET_CONTROL: begin
                ctl_req <= 1'b1;
                state   <= STATE_REQUEST;
              end
              TARGET_LMS: begin
                lms_access <= 1'b1;
                state      <= STATE_PREPARE;
              end
              TARGET_DISH: begin
                dish_access[dish_index] <= 1'b1;
                state                   <= STATE_PREPARE;
              end
              default: begin
                state <= STATE_REFUSE;
              end
            endcase
          end
        end

        // The gate enable is registered, so req waits one cycle for the gated clock
        STATE_PREPARE: begin
          if (target_q == TARGET_LMS) begin
            lms_req <= 1'b1;
          end else begin
            dish_req[dish_q] <= 1'b1;
          end
          state <= STATE_REQUEST;
        end

        STATE_REQUEST: begin
          if (any_ack) begin
            ctl_req    <= 1'b0;
            lms_req    <= 1'b0;
            dish_req   <= 4'b0000;
            tail_count <= 2'd3;
            if (target_q == TARGET_CONTROL) begin
              state <= STATE_IDLE;
            end else begin
              state <= STATE_TAIL;
            end
          end
        end

        // Keeps the gate open until the target has seen req fall
        STATE_TAIL: begin
          tail_count <= tail_count - 2'd1;
          if (tail_count == 2'd0) begin
            lms_access  <= 1'b0;
            dish_access <= 4'b0000;
            state       <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
