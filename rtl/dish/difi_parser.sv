// DIFI packet parser of one dish input stream, on clk_pkt.
// A beat register checks each beat against its place in the packet, and the action
// stage routes the samples to the staging FIFO of the packet's polarization. Packets
// that fail a header check are dropped before any sample moves, a framing fault later
// in the packet leaves an abort mark behind the samples already passed on, and packets
// are drained while the dish is absent. A packet cut off by the dish leaving is drained
// only until the dish is back, and the next beat then starts a packet. The index of the
// first sample, seconds times 67,500,000 plus the count (low 32 bits), is built over the
// header beats. A packet's first sample waits until its write engine has taken the start
// of the packet before.
module difi_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic        fifo_keep_full,
  input  logic        fifo_keep_half,
  input  logic        fifo_last,
  output logic        fifo_take,

  input  logic [1:0]  stage_space,
  input  logic [1:0]  start_free,
  output logic [1:0]  stage_push,
  output logic        stage_push_two,
  output logic        stage_first,
  output logic        stage_abort,
  output logic [31:0] stage_data0,
  output logic [31:0] stage_data1,
  output logic [1:0]  start_set,
  output logic [31:0] start_index,

  output logic        packet_good,
  output logic        packet_bad,
  output logic        packet_order,
  output logic        packet_discard
);

  localparam logic [31:0] SamplesPerSecond = 32'd67_500_000;
  localparam logic [15:0] PacketWords = 16'd135;
  localparam logic [15:0] PacketClass = 16'h0002;
  localparam logic [6:0]  LastBeat = 7'd67;
  localparam logic [6:0]  BeyondLast = 7'd68;

  typedef enum logic [2:0] {
    MODE_IDLE,
    MODE_ACCEPT,
    MODE_REJECT,
    MODE_DRAIN,
    MODE_DROP
  } mode_t;

  logic [31:0] head_low;
  logic [31:0] head_high;
  logic        keep_full;
  logic        keep_half;
  logic        word0_ok;
  logic        held_word0_ok;
  logic        head_ok;
  logic        beat_load;
  logic        beat_take;
  logic        restart;
  logic [6:0]  load_index;
  logic [6:0]  next_index;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [6:0]  beat_index;
  logic        beat_last;
  logic        beat_keep_full;
  logic        beat_ok;
  logic [31:0] seconds_part_a;
  logic [31:0] seconds_part_b;
  logic [5:0]  seconds_low;
  logic [31:0] count_offset;
  logic [31:0] seconds_product;

  mode_t       mode;
  mode_t       mode_next;
  logic        polarization;
  logic        last_polarization;
  logic        last_polarization_valid;
  logic        space_selected;
  logic        start_free_selected;
  logic        room_selected;
  logic        push;
  logic        first;
  logic        start;

  // beat checks by place in the packet
  assign head_low  = fifo_data[31:0];
  assign head_high = fifo_data[63:32];
  assign keep_full = fifo_keep_full && !fifo_last;
  assign keep_half = fifo_keep_half && fifo_last;

  assign word0_ok = (head_low[31:28] == 4'h1)
                 && head_low[27]
                 && (head_low[21:20] == 2'b01)
                 && (head_low[15:0] == PacketWords);

  assign held_word0_ok = (beat_data[31:28] == 4'h1)
                      && beat_data[27]
                      && (beat_data[21:20] == 2'b01)
                      && (beat_data[15:0] == PacketWords);

  // framing restarts when the dish is back after a packet was cut off
  assign restart    = (mode == MODE_DROP) && enable;
  assign load_index = restart ? 7'd0 : next_index;

  always_comb begin
    case (load_index)
      7'd0:      head_ok = keep_full && word0_ok;
      7'd1:      head_ok = keep_full && (head_high[15:0] == PacketClass);
      7'd2:      head_ok = keep_full && (head_high == 32'd0);
      7'd3:      head_ok = keep_full && (head_low < SamplesPerSecond);
      LastBeat:  head_ok = keep_half;
      BeyondLast: head_ok = 1'b0;
      default:   head_ok = keep_full;
    endcase
  end

  // beat register
  assign beat_load = fifo_valid && (!beat_valid || beat_take);
  assign fifo_take = beat_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid     <= 1'b0;
      beat_data      <= '0;
      beat_index     <= '0;
      beat_last      <= 1'b0;
      beat_keep_full <= 1'b0;
      beat_ok        <= 1'b0;
      next_index     <= '0;
    end else begin
      if (beat_load) begin
        beat_valid     <= 1'b1;
        beat_data      <= fifo_data;
        beat_index     <= load_index;
        beat_last      <= fifo_last;
        beat_keep_full <= keep_full;
        beat_ok        <= head_ok;
        if (fifo_last) begin
          next_index <= 7'd0;
        end else if (load_index != BeyondLast) begin
          next_index <= load_index + 7'd1;
        end
      end else if (restart && beat_valid) begin
        // the beat already held was placed by the old framing, so check it again as beat 0
        beat_index <= 7'd0;
        beat_ok    <= beat_keep_full && held_word0_ok;
        next_index <= beat_last ? 7'd0 : 7'd1;
      end else if (restart) begin
        next_index <= 7'd0;
      end else if (beat_take) begin
        beat_valid <= 1'b0;
      end
    end
  end

  // seconds times 67,500,000 = 2^26 + 3 * 2^17 - 2^11 - 2^5, spread over beats 2 and 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds_part_a <= '0;
      seconds_part_b <= '0;
      seconds_low    <= '0;
      count_offset   <= '0;
    end else if (beat_load) begin
      if (load_index == 7'd2) begin
        seconds_part_a <= (head_low << 18) + (head_low << 17);
        seconds_part_b <= (head_low << 11) + (head_low << 5);
        seconds_low    <= head_low[5:0];
      end
      if (load_index == 7'd3) begin
        count_offset <= {head_low[31:26] + seconds_low, head_low[25:0]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seconds_product <= '0;
    end else if (beat_valid && (beat_index == 7'd2)) begin
      seconds_product <= seconds_part_a - seconds_part_b;
    end
  end

  assign start_index = seconds_product + count_offset;

  // action stage
  assign space_selected      = polarization ? stage_space[1] : stage_space[0];
  assign start_free_selected = polarization ? start_free[1] : start_free[0];

  // A packet cut short after its header leaves only a few samples, and its first one can
  // still wait for a descriptor when the next packet's header is through. Beat 3 therefore
  // waits until the engine has taken the earlier start, which would otherwise be overwritten.
  assign room_selected = space_selected && ((beat_index != 7'd3) || start_free_selected);

  always_comb begin
    mode_next      = mode;
    beat_take      = 1'b0;
    push           = 1'b0;
    stage_push_two = 1'b0;
    first          = 1'b0;
    stage_abort    = 1'b0;
    start          = 1'b0;
    stage_data0    = beat_data[31:0];
    packet_good    = 1'b0;
    packet_bad     = 1'b0;
    packet_order   = 1'b0;
    packet_discard = 1'b0;

    case (mode)
      MODE_IDLE: begin
        if (beat_valid) begin
          beat_take = 1'b1;
          if (!enable) begin
            packet_discard = 1'b1;
            if (!beat_last) begin
              mode_next = MODE_DRAIN;
            end
          end else if (!beat_ok) begin
            packet_bad = 1'b1;
            if (!beat_last) begin
              mode_next = MODE_REJECT;
            end
          end else begin
            mode_next = MODE_ACCEPT;
          end
        end
      end

      MODE_ACCEPT: begin
        if (!enable) begin
          packet_discard = 1'b1;
          mode_next      = MODE_DROP;
        end else if (beat_valid && ((beat_index < 7'd3) || room_selected)) begin
          beat_take = 1'b1;
          if (!beat_ok) begin
            packet_bad = 1'b1;
            if (beat_index > 7'd3) begin
              push        = 1'b1;
              stage_abort = 1'b1;
            end
            mode_next = beat_last ? MODE_IDLE : MODE_REJECT;
          end else if (beat_index == 7'd3) begin
            push        = 1'b1;
            first       = 1'b1;
            start       = 1'b1;
            stage_data0 = beat_data[63:32];
          end else if (beat_index == LastBeat) begin
            push         = 1'b1;
            packet_good  = 1'b1;
            packet_order = last_polarization_valid && (last_polarization == polarization);
            mode_next    = MODE_IDLE;
          end else if (beat_index > 7'd3) begin
            push           = 1'b1;
            stage_push_two = 1'b1;
          end
        end
      end

      // a bad packet is drained to its end, unless the dish leaves first
      MODE_REJECT: begin
        if (!enable) begin
          mode_next = MODE_DROP;
        end else if (beat_valid) begin
          beat_take = 1'b1;
          if (beat_last) begin
            mode_next = MODE_IDLE;
          end
        end
      end

      // the source may never finish a dropped packet, so its end is awaited only while absent
      MODE_DROP: begin
        if (enable) begin
          mode_next = MODE_IDLE;
        end else if (beat_valid) begin
          beat_take = 1'b1;
          if (beat_last) begin
            mode_next = MODE_IDLE;
          end
        end
      end

      // a packet that started while absent is drained to its end, even if the dish comes up
      default: begin
        if (beat_valid) begin
          beat_take = 1'b1;
          if (beat_last) begin
            mode_next = MODE_IDLE;
          end
        end
      end
    endcase
  end

  assign stage_first = first;
  assign stage_data1 = beat_data[63:32];
  assign stage_push  = {push && polarization, push && !polarization};
  assign start_set   = {start && polarization, start && !polarization};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode                    <= MODE_IDLE;
      polarization            <= 1'b0;
      last_polarization       <= 1'b0;
      last_polarization_valid <= 1'b0;
    end else begin
      mode <= mode_next;
      if ((mode == MODE_IDLE) && beat_take) begin
        polarization <= beat_data[32];
      end
      if (!enable) begin
        last_polarization_valid <= 1'b0;
      end else if (packet_good) begin
        last_polarization       <= polarization;
        last_polarization_valid <= 1'b1;
      end
    end
  end

endmodule
