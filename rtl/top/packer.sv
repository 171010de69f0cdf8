// Packer of the two beams into their buffers, on the core clock under the packer gate.
// Packets are framed on T mod 128. At the first sample of a packet each beam checks that its
// buffer has room for all 128 samples, otherwise the packet is dropped and counted, and the
// 4-bit packet number advances either way. Every written sample moves the Gray-coded write
// pointer, so the packet side can prefetch before the packet is complete, and a complete packet
// hands its timestamp and numbers over by toggle handshake. A jump in T (a TIME load) turns the
// packet in progress into a discarded one that still fills its whole slot, which keeps the
// pointers on packet boundaries. The packer stays cleared, with equal pointers, until the
// packet side reports ready, and clears again at once when that ready falls.
module packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        beam_valid,
  input  logic [31:0] beam_time,
  input  logic [31:0] beam0_data,
  input  logic [31:0] beam1_data,
  input  logic [31:0] frame_time,
  input  logic [31:0] frame_seconds,
  input  logic [31:0] frame_count,
  input  logic        output_enable,
  input  logic [31:0] beam0_id,
  input  logic [31:0] beam1_id,
  input  logic [23:0] class_oui,
  output logic        beam0_write_en,
  output logic [7:0]  beam0_write_addr,
  output logic [31:0] beam0_write_data,
  output logic        beam1_write_en,
  output logic [7:0]  beam1_write_addr,
  output logic [31:0] beam1_write_data,
  output logic [8:0]  write_gray0,
  output logic [8:0]  write_gray1,
  input  logic [8:0]  read_gray0,
  input  logic [8:0]  read_gray1,
  output logic        desc_toggle,
  output logic [31:0] desc_seconds,
  output logic [31:0] desc_fraction,
  output logic [3:0]  desc_number0,
  output logic [3:0]  desc_number1,
  output logic [1:0]  desc_valid,
  output logic        desc_discard,
  output logic [31:0] desc_id0,
  output logic [31:0] desc_id1,
  output logic [23:0] desc_oui,
  input  logic        desc_ack,
  input  logic        egress_ready,
  output logic        cleared,
  output logic        active,
  output logic [15:0] drop0,
  output logic [15:0] drop1
);

  logic            ready_seen;
  logic            ack_sync;
  logic            ack_seen;
  logic [1:0][8:0] read_gray_seen;
  logic [1:0][8:0] read_pointer;
  logic [1:0][8:0] write_pointer;
  logic [1:0]      room;
  logic [1:0]      writing;
  logic [1:0][3:0] number;
  logic [1:0][3:0] packet_number;
  logic [1:0][15:0] drops;
  logic [1:0]      write_en;
  logic [1:0][7:0] write_addr;
  logic [1:0][31:0] write_data;
  logic [1:0][31:0] sample;
  logic            running;
  logic            in_packet;
  logic            discard;
  logic            commit_wait;
  logic [6:0]      fill;
  logic            slot_end;
  logic [31:0]     expected_time;
  logic [31:0]     packet_seconds;
  logic [31:0]     packet_fraction;
  logic            pending;
  logic [6:0]      offset;
  logic            first_sample;
  logic            next_sample;
  logic            time_ok;
  logic            send_waiting;
  logic            send_now;
  logic [5:0]      clear_history;
  logic            toggle_clear;
  logic            resume_ok;
  logic            toggle_flip;

  // Packet-side status
  sync_2ff u_sync_ready (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (egress_ready),
    .q     (ready_seen)
  );

  sync_2ff u_sync_ack (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (desc_ack),
    .q     (ack_sync)
  );

  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_read_sync
    sync_2ff u_sync_read0 (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray0[bit_index]),
      .q     (read_gray_seen[0][bit_index])
    );

    sync_2ff u_sync_read1 (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (read_gray1[bit_index]),
      .q     (read_gray_seen[1][bit_index])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_seen <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
    end
  end

  // Gray to binary
  always_comb begin
    for (int beam = 0; beam < 2; beam++) begin
      read_pointer[beam][8] = read_gray_seen[beam][8];
      for (int position = 7; position >= 0; position--) begin
        read_pointer[beam][position] = read_pointer[beam][position + 1] ^ read_gray_seen[beam][position];
      end
      room[beam] = (write_pointer[beam] - read_pointer[beam]) <= 9'd128;
    end
  end

  assign pending      = desc_toggle != ack_seen;
  assign offset       = beam_time[6:0];
  assign first_sample = beam_valid && (offset == 7'd0);
  assign next_sample  = beam_time == expected_time;
  assign time_ok      = frame_time == beam_time;
  assign sample[0]    = beam0_data;
  assign sample[1]    = beam1_data;

  // Framing and buffer writes
  assign slot_end = fill == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running         <= 1'b0;
      cleared         <= 1'b1;
      in_packet       <= 1'b0;
      discard         <= 1'b0;
      commit_wait     <= 1'b0;
      fill            <= 7'd0;
      expected_time   <= 32'd0;
      writing         <= 2'b00;
      write_pointer   <= '0;
      number          <= '0;
      packet_number   <= '0;
      drops           <= '0;
      write_en        <= 2'b00;
      write_addr      <= '0;
      write_data      <= '0;
      packet_seconds  <= 32'd0;
      packet_fraction <= 32'd0;
    end else begin
      write_en <= 2'b00;

      if (!running || !ready_seen) begin
        running       <= ready_seen && !running && resume_ok;
        cleared       <= !(ready_seen && !running && resume_ok);
        in_packet     <= 1'b0;
        discard       <= 1'b0;
        commit_wait   <= 1'b0;
        fill          <= 7'd0;
        writing       <= 2'b00;
        write_pointer <= '0;
      end else begin
        // Handshake of a packet that completed while the last one was still open
        if (send_waiting) begin
          commit_wait <= 1'b0;
        end

        if (beam_valid && in_packet) begin
          // Fill the slot, discarding the packet if T jumped
          for (int beam = 0; beam < 2; beam++) begin
            write_en[beam]   <= writing[beam];
            write_addr[beam] <= write_pointer[beam][7:0];
            write_data[beam] <= sample[beam];
            if (writing[beam]) begin
              write_pointer[beam] <= write_pointer[beam] + 9'd1;
            end
          end
          fill          <= fill + 7'd1;
          expected_time <= beam_time + 32'd1;

          if (discard || !next_sample) begin
            discard <= 1'b1;
            if (first_sample && output_enable) begin
              number[0] <= number[0] + 4'd1;
              number[1] <= number[1] + 4'd1;
            end
          end

          if (slot_end) begin
            in_packet <= 1'b0;
            if (pending) begin
              commit_wait <= 1'b1;
            end
          end
        end else if (first_sample && output_enable && commit_wait) begin
          number[0] <= number[0] + 4'd1;
          number[1] <= number[1] + 4'd1;
          drops[0]  <= drops[0] + 16'd1;
          drops[1]  <= drops[1] + 16'd1;
        end else if (first_sample && output_enable) begin
          // First sample: room check per beam
          packet_seconds  <= frame_seconds;
          packet_fraction <= frame_count;
          expected_time   <= beam_time + 32'd1;
          discard         <= 1'b0;
          fill            <= 7'd1;
          in_packet       <= (room != 2'b00) && time_ok;
          for (int beam = 0; beam < 2; beam++) begin
            writing[beam]       <= room[beam] && time_ok;
            packet_number[beam] <= number[beam];
            number[beam]        <= number[beam] + 4'd1;
            write_en[beam]      <= room[beam] && time_ok;
            write_addr[beam]    <= write_pointer[beam][7:0];
            write_data[beam]    <= sample[beam];
            if (room[beam] && time_ok) begin
              write_pointer[beam] <= write_pointer[beam] + 9'd1;
            end
            if (!room[beam]) begin
              drops[beam] <= drops[beam] + 16'd1;
            end
          end
        end
      end
    end
  end

  // Descriptor of a completed packet
  assign send_waiting = running && ready_seen && commit_wait && !pending;
  assign send_now     = running && ready_seen && beam_valid && in_packet && slot_end && !pending;
  assign toggle_flip  = send_waiting || send_now;

  // Descriptor toggle
  // The toggle has no reset, so a reset cannot move it in the same instant as the cleared
  // flag. It falls once the flag has stood for three cycles, and the packer runs again only
  // three cycles after that. Three cycles exceed a clk_pkt period plus the crossing's bound,
  // so the packet side, which synchronizes both, sees the flag rise before the toggle falls
  // and the toggle fall before the flag falls.
  always_ff @(posedge clk) begin
    clear_history <= {clear_history[4:0], cleared};
  end

  assign toggle_clear = cleared && (clear_history[2:0] == 3'b111);
  assign resume_ok    = cleared && (clear_history == 6'b111111);

  always_ff @(posedge clk) begin
    if (toggle_clear) begin
      desc_toggle <= 1'b0;
    end else if (toggle_flip) begin
      desc_toggle <= ~desc_toggle;
    end
  end

  // The descriptor has no reset, because the egress may be taking it while our reset
  // asserts. The egress refuses a toggle that changes while it sees our cleared flag, so it
  // takes a whole descriptor or none. Each descriptor is loaded on the edge that flips the
  // toggle, so the egress never takes one that was not loaded.
  always_ff @(posedge clk) begin
    if (send_now) begin
      desc_seconds  <= packet_seconds;
      desc_fraction <= packet_fraction;
      desc_number0  <= packet_number[0];
      desc_number1  <= packet_number[1];
      desc_valid    <= writing;
      desc_discard  <= discard || !next_sample;
      desc_id0      <= beam0_id;
      desc_id1      <= beam1_id;
      desc_oui      <= class_oui;
    end else if (send_waiting) begin
      desc_seconds  <= packet_seconds;
      desc_fraction <= packet_fraction;
      desc_number0  <= packet_number[0];
      desc_number1  <= packet_number[1];
      desc_valid    <= writing;
      desc_discard  <= discard;
      desc_id0      <= beam0_id;
      desc_id1      <= beam1_id;
      desc_oui      <= class_oui;
    end
  end

  // Pointers cross one cycle after each write is registered, so the sample is in the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_gray0 <= 9'd0;
      write_gray1 <= 9'd0;
      active      <= 1'b0;
    end else begin
      write_gray0 <= write_pointer[0] ^ (write_pointer[0] >> 1);
      write_gray1 <= write_pointer[1] ^ (write_pointer[1] >> 1);
      active      <= running && (in_packet || pending || commit_wait || (write_pointer[0] != read_pointer[0])
                                 || (write_pointer[1] != read_pointer[1]));
    end
  end

  assign beam0_write_en   = write_en[0];
  assign beam0_write_addr = write_addr[0];
  assign beam0_write_data = write_data[0];
  assign beam1_write_en   = write_en[1];
  assign beam1_write_addr = write_addr[1];
  assign beam1_write_data = write_data[1];
  assign drop0            = drops[0];
  assign drop1            = drops[1];

endmodule
