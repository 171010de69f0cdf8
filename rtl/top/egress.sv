// Packet side of the beam output: prefetch from the beam buffers and DIFI framing on m_axis.
// One reader per beam follows the packer's Gray-coded write pointer and fills its 24-sample
// prefetch FIFO from the buffer, one word a cycle. Each complete packet handed over by the packer
// becomes a queue entry, and the sender sends the entry's beam 0 packet and then its beam 1
// packet, seven header words and 128 samples, through a two-entry output stage so m_axis_tready
// only drives the output registers. A packet that the packer discarded is taken from its FIFO
// and not sent. When the packer reports itself cleared, the packet on m_axis is finished,
// everything else is flushed, and ready rises again a few cycles after the flush. The sent
// counters reach the core clock by a repeating snapshot handshake.
module egress (
  input  logic        clk_pkt,
  input  logic        rst_n,
  input  logic        clk_dsp,
  input  logic        dsp_rst_n,
  output logic        beam0_read_en,
  output logic [7:0]  beam0_read_addr,
  input  logic [31:0] beam0_read_data,
  output logic        beam1_read_en,
  output logic [7:0]  beam1_read_addr,
  input  logic [31:0] beam1_read_data,
  input  logic [8:0]  write_gray0,
  input  logic [8:0]  write_gray1,
  output logic [8:0]  read_gray0,
  output logic [8:0]  read_gray1,
  input  logic        desc_toggle,
  input  logic [31:0] desc_seconds,
  input  logic [31:0] desc_fraction,
  input  logic [3:0]  desc_number0,
  input  logic [3:0]  desc_number1,
  input  logic [1:0]  desc_valid,
  input  logic        desc_discard,
  input  logic [31:0] desc_id0,
  input  logic [31:0] desc_id1,
  input  logic [23:0] desc_oui,
  output logic        desc_ack,
  input  logic        pack_cleared,
  output logic        ready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [15:0] sent0,
  output logic [15:0] sent1
);

  typedef enum logic [1:0] {
    MODE_WAIT,
    MODE_RUN,
    MODE_DRAIN,
    MODE_CLEAR
  } mode_t;

  localparam int          FIFO_DEPTH = 24;
  localparam logic [31:0] HEADER     = 32'h1850_0087;
  localparam logic [31:0] CLASS_WORD = 32'h0000_0002;

  mode_t            mode;
  logic [1:0]       ready_delay;
  logic             packer_running;
  logic             cleared_seen;
  logic             toggle_seen;
  logic [1:0][8:0]  write_gray_seen;
  logic [1:0][8:0]  write_pointer;
  logic             capture;
  logic             flush;

  // Packet queue
  logic [31:0]      entry_seconds  [4];
  logic [31:0]      entry_fraction [4];
  logic [1:0][3:0]  entry_number   [4];
  logic [1:0]       entry_valid    [4];
  logic             entry_discard  [4];
  logic [2:0]       queue_write;
  logic [2:0]       queue_head;
  logic [1:0][31:0] beam_id;
  logic [23:0]      oui;

  // Readers
  logic [1:0][8:0]  read_pointer;
  logic [1:0]       read_stage;
  logic [1:0]       data_valid;
  logic [1:0][31:0] data_word;
  logic [1:0][31:0] read_data;
  logic [1:0]       issue;
  logic [1:0][1:0]  inflight;
  logic [1:0][8:0]  read_next;

  // Prefetch FIFOs
  logic [31:0]      fifo_word [2][FIFO_DEPTH];
  logic [1:0][4:0]  fifo_write;
  logic [1:0][4:0]  fifo_read;
  logic [1:0][4:0]  fifo_count;
  logic [1:0][1:0]  pop;
  logic [1:0][5:0]  available;
  logic [1:0][31:0] first_word;
  logic [1:0][31:0] second_word;

  // Sender
  logic             send_active;
  logic             send_beam;
  logic [6:0]       beat;
  logic [1:0]       need;
  logic             beat_go;
  logic             emit;
  logic [63:0]      beat_data;
  logic [7:0]       beat_keep;
  logic             beat_last;
  logic [1:0]       head_valid;
  logic             start_ready;
  logic [1:0]       start_valid;
  logic [1:0][15:0] sent_count;

  // Output stage
  logic             skid_valid;
  logic [63:0]      skid_data;
  logic [7:0]       skid_keep;
  logic             skid_last;

  // Snapshot of the sent counters
  logic             snap_live;
  logic             snap_load;
  logic             snap_live_seen;
  logic             snap_req_stage;
  logic             snap_toggle;
  logic             snap_ack_seen;
  logic [15:0]      snap_sent0;
  logic [15:0]      snap_sent1;
  logic             snap_req_seen;
  logic             snap_ack;

  // Synchronizers
  sync_2ff u_sync_cleared (
    .clk   (clk_pkt),
    .rst_n (rst_n),
    .d     (pack_cleared),
    .q     (cleared_seen)
  );

  // The packer keeps its cleared flag and the descriptor toggle three cycles apart, so the
  // flag is seen to rise before the toggle falls and to fall after it.
  sync_2ff u_sync_toggle (
    .clk   (clk_pkt),
    .rst_n (rst_n),
    .d     (desc_toggle),
    .q     (toggle_seen)
  );

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_write_sync
    sync_2ff u_sync_write0 (
      .clk   (clk_pkt),
      .rst_n (rst_n),
      .d     (write_gray0[bit_index]),
      .q     (write_gray_seen[0][bit_index])
    );

    sync_2ff u_sync_write1 (
      .clk   (clk_pkt),
      .rst_n (rst_n),
      .d     (write_gray1[bit_index]),
      .q     (write_gray_seen[1][bit_index])
    );
  end

  always_comb begin
    for (int beam = 0; beam < 2; beam++) begin
      write_pointer[beam][8] = write_gray_seen[beam][8];
      for (int position = 7; position >= 0; position--) begin
        write_pointer[beam][position] = write_pointer[beam][position + 1] ^ write_gray_seen[beam][position];
      end
    end
  end

  // Mode
  assign flush = (mode == MODE_CLEAR);

  always_ff @(posedge clk_pkt or negedge rst_n) begin
    if (!rst_n) begin
      mode           <= MODE_WAIT;
      ready          <= 1'b0;
      ready_delay    <= 2'd0;
      packer_running <= 1'b0;
    end else begin
      case (mode)
        MODE_WAIT: begin
          packer_running <= 1'b0;
          if (!cleared_seen) begin
            ready_delay <= 2'd0;
          end else if (ready_delay == 2'd3) begin
            ready <= 1'b1;
            mode  <= MODE_RUN;
          end else begin
            ready_delay <= ready_delay + 2'd1;
          end
        end

        // The packer's cleared flag counts only after it has been seen running
        MODE_RUN: begin
          if (!cleared_seen) begin
            packer_running <= 1'b1;
          end else if (packer_running) begin
            ready <= 1'b0;
            mode  <= MODE_DRAIN;
          end
        end

        // Only the packet already on m_axis is finished
        MODE_DRAIN: begin
          if (!send_active) begin
            mode <= MODE_CLEAR;
          end
        end

        default: begin
          ready_delay <= 2'd0;
          mode        <= MODE_WAIT;
        end
      endcase
    end
  end

  // Packet queue
  assign capture = (mode == MODE_RUN) && !cleared_seen && (toggle_seen != desc_ack)
                   && ((queue_write - queue_head) != 3'd4);

  always_ff @(posedge clk_pkt or negedge rst_n) begin
    if (!rst_n) begin
      desc_ack    <= 1'b0;
      queue_write <= 3'd0;
      beam_id     <= '0;
      oui         <= 24'd0;
      for (int entry = 0; entry < 4; entry++) begin
        entry_seconds[entry]  <= 32'd0;
        entry_fraction[entry] <= 32'd0;
        entry_number[entry]   <= '0;
        entry_valid[entry]    <= 2'b00;
        entry_discard[entry]  <= 1'b0;
      end
    end else if (flush) begin
      desc_ack    <= 1'b0;
      queue_write <= 3'd0;
    end else if (capture) begin
      desc_ack                           <= toggle_seen;
      queue_write                        <= queue_write + 3'd1;
      entry_seconds[queue_write[1:0]]    <= desc_seconds;
      entry_fraction[queue_write[1:0]]   <= desc_fraction;
      entry_number[queue_write[1:0]][0]  <= desc_number0;
      entry_number[queue_write[1:0]][1]  <= desc_number1;
      entry_valid[queue_write[1:0]]      <= desc_valid;
      entry_discard[queue_write[1:0]]    <= desc_discard;
      beam_id[0]                         <= desc_id0;
      beam_id[1]                         <= desc_id1;
      oui                                <= desc_oui;
    end
  end

  // Readers
  assign read_data[0] = beam0_read_data;
  assign read_data[1] = beam1_read_data;

  always_comb begin
    for (int beam = 0; beam < 2; beam++) begin
      inflight[beam] = {1'b0, read_stage[beam]} + {1'b0, data_valid[beam]};
      // A read goes out in the cycle that a beat frees its room. Every cycle between the last
      // read of beam 0 and the last read of beam 1 is taken from the neighbor's tready-low time.
      // While draining, the rest of the packet on m_axis is read without the cleared pointer.
      issue[beam]    = ((mode == MODE_RUN && write_pointer[beam] != read_pointer[beam]) || mode == MODE_DRAIN)
                       && ({1'b0, fifo_count[beam]} + {4'd0, inflight[beam]} - {4'd0, pop[beam]} < 6'(FIFO_DEPTH));
      read_next[beam] = flush ? 9'd0 : read_pointer[beam] + {8'd0, issue[beam]};
    end
  end

  always_ff @(posedge clk_pkt or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_stage   <= 2'b00;
      data_valid   <= 2'b00;
      data_word    <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      read_stage   <= 2'b00;
      data_valid   <= 2'b00;
    end else begin
      for (int beam = 0; beam < 2; beam++) begin
        read_stage[beam] <= issue[beam];
        data_valid[beam] <= read_stage[beam];

        // Macro output straight into a register
        data_word[beam] <= read_data[beam];

        read_pointer[beam] <= read_next[beam];
      end
    end
  end

  // Read pointers to the core clock
  always_ff @(posedge clk_pkt or negedge rst_n) begin
    if (!rst_n) begin
      read_gray0 <= 9'd0;
      read_gray1 <= 9'd0;
    end else begin
      read_gray0 <= read_next[0] ^ (read_next[0] >> 1);
      read_gray1 <= read_next[1] ^ (read_next[1] >> 1);
    end
  end

  assign beam0_read_en   = issue[0];
  assign beam0_read_addr = read_pointer[0][7:0];
  assign beam1_read_en   = issue[1];
  assign beam1_read_addr = read_pointer[1][7:0];

  // Prefetch FIFOs, with the read data register as the word after the last entry
  always_comb begin
    for (int beam = 0; beam < 2; beam++) begin
      available[beam]   = {1'b0, fifo_count[beam]} + {5'd0, data_valid[beam]};
      first_word[beam]  = (fifo_count[beam] != 5'd0) ? fifo_word[beam][fifo_read[beam]] : data_word[beam];
      second_word[beam] = (fifo_count[beam] >= 5'd2)
                          ? fifo_word[beam][(fifo_read[beam] == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_read[beam] + 5'd1]
                          : data_word[beam];
    end
  end

  always_ff @(posedge clk_pkt or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
      for (int beam = 0; beam < 2; beam++) begin
        for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
          fifo_word[beam][entry] <= 32'd0;
        end
      end
    end else if (flush) begin
      fifo_write <= '0;
      fifo_read  <= '0;
      fifo_count <= '0;
    end else begin
      for (int beam = 0; beam < 2; beam++) begin
        if (data_valid[beam]) begin
          fifo_word[beam][fifo_write[beam]] <= data_word[beam];
          fifo_write[beam] <= (fifo_write[beam] == 5'(FIFO_DEPTH - 1)) ? 5'd0 : fifo_write[beam] + 5'd1;
        end
        if (pop[beam] != 2'd0) begin
          if ({1'b0, fifo_read[beam]} + {4'd0, pop[beam]} >= 6'(FIFO_DEPTH)) begin
            fifo_read[beam] <= fifo_read[beam] + {3'd0, pop[beam]} - 5'(FIFO_DEPTH);
          end else begin
            fifo_read[beam] <= fifo_read[beam] + {3'd0, pop[beam]};
          end
        end
        fifo_count[beam] <= fifo_count[beam] + {4'd0, data_valid[beam]} - {3'd0, pop[beam]};
      end
    end
  end

  // Beat of the packet being sent
  assign head_valid  = entry_valid[queue_head[1:0]];
  assign start_ready = (mode == MODE_RUN) && ((queue_head != queue_write) || capture);
  assign start_valid = (queue_head != queue_write) ? head_valid : desc_valid;

  always_comb begin
    if (beat < 7'd3) begin
      need = 2'd0;
    end else if (beat == 7'd3 || beat == 7'd67) begin
      need = 2'd1;
    end else begin
      need = 2'd2;
    end

    beat_keep = 8'hFF;
    beat_last = 1'b0;
    case (beat)
      7'd0: beat_data = {beam_id[send_beam], HEADER | {12'd0, entry_number[queue_head[1:0]][send_beam], 16'd0}};
      7'd1: beat_data = {CLASS_WORD, 8'd0, oui};
      7'd2: beat_data = {32'd0, entry_seconds[queue_head[1:0]]};
      7'd3: beat_data = {first_word[send_beam], entry_fraction[queue_head[1:0]]};
      7'd67: begin
        beat_data = {32'd0, first_word[send_beam]};
        beat_keep = 8'h0F;
        beat_last = 1'b1;
      end
      default: beat_data = {second_word[send_beam], first_word[send_beam]};
    endcase

    emit    = !entry_discard[queue_head[1:0]];
    beat_go = send_active && (!skid_valid || !emit) && (available[send_beam] >= {4'd0, need});

    pop = '0;
    if (beat_go) begin
      pop[send_beam] = need;
    end
  end

  always_ff @(posedge clk_pkt or negedge rst_n) begin
    if (!rst_n) begin
      send_active <= 1'b0;
      send_beam   <= 1'b0;
      beat        <= 7'd0;
      queue_head  <= 3'd0;
      sent_count  <= '0;
    end else if (flush) begin
      queue_head <= 3'd0;
    end else if (!send_active) begin
      if (start_ready) begin
        if (start_valid == 2'b00) begin
          queue_head <= queue_head + 3'd1;
        end else begin
          send_active <= 1'b1;
          send_beam   <= !start_valid[0];
          beat        <= 7'd0;
        end
      end
    end else if (beat_go) begin
      if (beat == 7'd67) begin
        if (emit) begin
          sent_count[send_beam] <= sent_count[send_beam] + 16'd1;
        end
        beat <= 7'd0;
        if (!send_beam && head_valid[1] && mode == MODE_RUN) begin
          send_beam <= 1'b1;
        end else begin
          send_active <= 1'b0;
          queue_head  <= queue_head + 3'd1;
        end
      end else begin
        beat <= beat + 7'd1;
      end
    end
  end

  // Output stage: m_axis_tready only loads these registers
  always_ff @(posedge clk_pkt or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= 64'd0;
      m_axis_tkeep  <= 8'd0;
      m_axis_tlast  <= 1'b0;
      skid_valid    <= 1'b0;
      skid_data     <= 64'd0;
      skid_keep     <= 8'd0;
      skid_last     <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata  <= skid_data;
        m_axis_tkeep  <= skid_keep;
        m_axis_tlast  <= skid_last;
        skid_valid    <= 1'b0;
      end else begin
        m_axis_tvalid <= beat_go && emit;
        m_axis_tdata  <= beat_data;
        m_axis_tkeep  <= beat_keep;
        m_axis_tlast  <= beat_last;
      end
    end else if (beat_go && emit) begin
      skid_valid <= 1'b1;
      skid_data  <= beat_data;
      skid_keep  <= beat_keep;
      skid_last  <= beat_last;
    end
  end

  // Sent counters into the core clock
  // The snapshot has no reset, because the core side may be taking it while our reset
  // asserts. The core side sees our reset through snap_live one stage before the request,
  // so the toggle that our reset clears is never taken. Each snapshot is loaded on the edge
  // that flips the toggle.
  sync_2ff u_sync_snap_ack (
    .clk   (clk_pkt),
    .rst_n (rst_n),
    .d     (snap_ack),
    .q     (snap_ack_seen)
  );

  assign snap_load = snap_live && (snap_ack_seen == snap_toggle);

  always_ff @(posedge clk_pkt or negedge rst_n) begin
    if (!rst_n) begin
      snap_live   <= 1'b0;
      snap_toggle <= 1'b0;
    end else begin
      snap_live <= 1'b1;
      if (snap_load) begin
        snap_toggle <= ~snap_toggle;
      end
    end
  end

  always_ff @(posedge clk_pkt) begin
    if (snap_load) begin
      snap_sent0 <= sent_count[0];
      snap_sent1 <= sent_count[1];
    end
  end

  sync_2ff u_sync_snap_live (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (snap_live),
    .q     (snap_live_seen)
  );

  sync_2ff u_sync_snap_req (
    .clk   (clk_dsp),
    .rst_n (dsp_rst_n),
    .d     (snap_toggle),
    .q     (snap_req_stage)
  );

  always_ff @(posedge clk_dsp or negedge dsp_rst_n) begin
    if (!dsp_rst_n) begin
      snap_req_seen <= 1'b0;
      snap_ack      <= 1'b0;
      sent0         <= 16'd0;
      sent1         <= 16'd0;
    end else begin
      snap_req_seen <= snap_req_stage;
      if (!snap_live_seen) begin
        snap_ack <= snap_req_seen;
      end else if (snap_req_seen != snap_ack) begin
        snap_ack <= snap_req_seen;
        sent0    <= snap_sent0;
        sent1    <= snap_sent1;
      end
    end
  end

endmodule
