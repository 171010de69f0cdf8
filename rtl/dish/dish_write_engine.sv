// Write engine of one polarization, on clk_pkt.
// Samples leave the staging FIFO one per cycle and are written at address W mod 256,
// where W is the index of the next sample. A packet whose first index is not W, or the
// first packet of a run, first sends the new W as a descriptor by toggle request and
// waits for the acknowledge. An abort mark sends W again, which ends the run on the
// read side so the partial packet is never read. The count of writes crosses Gray coded.
// The engine holds one packet start at a time, and start_free tells the parser when it
// may send the next one.
module dish_write_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        partner_alive,

  input  logic        push,
  input  logic        push_two,
  input  logic        push_first,
  input  logic        push_abort,
  input  logic [31:0] push_data0,
  input  logic [31:0] push_data1,
  output logic        space,
  input  logic        start_set,
  input  logic [31:0] start_index_in,
  output logic        start_free,

  output logic        write_en,
  output logic [7:0]  write_addr,
  output logic [31:0] write_data,
  output logic [7:0]  write_count_gray,

  output logic        desc_req,
  output logic [31:0] desc_index,
  input  logic        desc_ack,

  output logic        resync,
  output logic        busy
);

  typedef enum logic [1:0] {
    STATE_RUN,
    STATE_GAP,
    STATE_SEND
  } state_t;

  logic        head_valid;
  logic [33:0] head_entry;
  logic        head_abort;
  logic        head_first;
  logic [31:0] head_data;
  logic        pop;

  state_t      state;
  logic        run_ok;
  logic [31:0] write_index;
  logic [31:0] start_index;
  logic        start_valid;
  logic [1:0]  gap_count;
  logic        ack_stage;
  logic        ack_seen;
  logic        handshake_idle;
  logic        continues;
  logic        write_now;
  logic        begin_descriptor;
  logic [31:0] descriptor_target;
  logic        consume_start;
  logic        send_now;
  logic [7:0]  count_binary;
  logic [7:0]  count_next;

  dish_staging_fifo u_staging (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .clear       (!enable),
    .push        (push),
    .push_two    (push_two),
    .push_entry0 ({push_abort, push_first, push_data0}),
    .push_entry1 ({2'b00, push_data1}),
    .space       (space),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .pop         (pop)
  );

  assign head_abort = head_entry[33];
  assign head_first = head_entry[32];
  assign head_data  = head_entry[31:0];

  // acknowledge three stages deep, one more than the partner's reset view
  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (desc_ack),
    .q     (ack_stage)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_stage;
    end
  end

  assign handshake_idle = (desc_req == ack_seen);

  // write, descriptor or wait
  assign continues = run_ok && (start_index == write_index);

  always_comb begin
    pop               = 1'b0;
    write_now         = 1'b0;
    begin_descriptor  = 1'b0;
    descriptor_target = write_index;
    consume_start     = 1'b0;
    if (enable && (state == STATE_RUN) && head_valid) begin
      if (head_abort) begin
        pop              = 1'b1;
        begin_descriptor = 1'b1;
      end else if (head_first) begin
        if (start_valid && continues) begin
          pop           = 1'b1;
          write_now     = 1'b1;
          consume_start = 1'b1;
        end else if (start_valid) begin
          begin_descriptor  = 1'b1;
          descriptor_target = start_index;
        end
      end else begin
        pop       = 1'b1;
        write_now = 1'b1;
      end
    end
  end

  // the last write's count change must reach clk_dsp before the request toggles
  assign send_now = (state == STATE_GAP) && (gap_count == 2'd2) && handshake_idle;
  assign resync   = send_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= STATE_RUN;
      run_ok      <= 1'b0;
      write_index <= '0;
      desc_req    <= 1'b0;
      gap_count   <= '0;
    end else begin
      if (!enable) begin
        state  <= STATE_RUN;
        run_ok <= 1'b0;
      end else begin
        case (state)
          STATE_RUN: begin
            if (begin_descriptor) begin
              state       <= STATE_GAP;
              run_ok      <= 1'b0;
              write_index <= descriptor_target;
              gap_count   <= '0;
            end else if (write_now) begin
              write_index <= write_index + 32'd1;
            end
          end
          STATE_GAP: begin
            // the descriptor changes only while no request is open, two cycles ahead of its toggle
            if (!handshake_idle) begin
              gap_count <= '0;
            end else begin
              if (gap_count != 2'd2) begin
                gap_count <= gap_count + 2'd1;
              end
            end
            if (send_now) begin
              state <= STATE_SEND;
            end
          end
          default: begin
            if (handshake_idle) begin
              state  <= STATE_RUN;
              run_ok <= 1'b1;
            end
          end
        endcase
      end

      // a partner in reset has cleared its side, so ours restarts from zero too
      if (!partner_alive) begin
        desc_req <= 1'b0;
      end else if (send_now) begin
        desc_req <= !desc_req;
      end
    end
  end

  // The descriptor has no reset, because clk_dsp may be taking it while our reset asserts.
  // A reset clears only the request, which the read side never takes, since it sees our
  // reset one stage earlier.
  always_ff @(posedge clk) begin
    if (enable && (state == STATE_GAP) && handshake_idle) begin
      desc_index <= write_index;
    end
  end

  // first index of the next packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
      start_index <= '0;
    end else if (!enable) begin
      start_valid <= 1'b0;
    end else if (start_set) begin
      start_valid <= 1'b1;
      start_index <= start_index_in;
    end else if (consume_start) begin
      start_valid <= 1'b0;
    end
  end

  assign start_free = !start_valid;

  // buffer write port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_en   <= 1'b0;
      write_addr <= '0;
      write_data <= '0;
    end else begin
      write_en <= write_now;
      if (write_now) begin
        write_addr <= write_index[7:0];
        write_data <= head_data;
      end
    end
  end

  // write count, stepped on the edge that writes the macro
  assign count_next = count_binary + {7'd0, write_en};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_binary     <= '0;
      write_count_gray <= '0;
    end else begin
      count_binary     <= count_next;
      write_count_gray <= count_next ^ (count_next >> 1);
    end
  end

  assign busy = (state != STATE_RUN) || head_valid || write_en || !handshake_idle;

endmodule
