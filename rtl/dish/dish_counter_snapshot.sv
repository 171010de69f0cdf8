// Packet counters on clk_pkt, copied to clk_dsp by a repeating snapshot handshake.
// The packet side loads a snapshot, toggles the request and waits for the acknowledge
// before it loads the next one, so the snapshot is stable whenever clk_dsp takes it.
// Each copy raises snapshot_taken for one cycle, together with the new counter values.
module dish_counter_snapshot (
  input  logic        clk_pkt,
  input  logic        rst_pkt_n,
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        dsp_alive,
  input  logic        pkt_alive,

  input  logic        packet_good,
  input  logic        packet_bad,
  input  logic        packet_order,
  input  logic        packet_discard,
  input  logic        resync0,
  input  logic        resync1,

  output logic [15:0] count_good,
  output logic [15:0] count_bad,
  output logic [15:0] count_order,
  output logic [15:0] count_discard,
  output logic [15:0] count_resync,
  output logic        snapshot_taken
);

  logic [15:0] good;
  logic [15:0] bad;
  logic [15:0] order;
  logic [15:0] discard;
  logic [15:0] resync;
  logic [79:0] snapshot;
  logic        snapshot_loaded;
  logic        request;
  logic        ack_stage;
  logic        ack_seen;
  logic        request_stage;
  logic        request_seen;
  logic        ack;

  // counters
  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      good    <= '0;
      bad     <= '0;
      order   <= '0;
      discard <= '0;
      resync  <= '0;
    end else begin
      good    <= good + {15'd0, packet_good};
      bad     <= bad + {15'd0, packet_bad};
      order   <= order + {15'd0, packet_order};
      discard <= discard + {15'd0, packet_discard};
      resync  <= resync + {15'd0, resync0} + {15'd0, resync1};
    end
  end

  // packet side of the handshake
  sync_2ff u_ack_sync (
    .clk   (clk_pkt),
    .rst_n (rst_pkt_n),
    .d     (ack),
    .q     (ack_stage)
  );

  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
    if (!rst_pkt_n) begin
      ack_seen        <= 1'b0;
      request         <= 1'b0;
      snapshot_loaded <= 1'b0;
    end else begin
      ack_seen <= ack_stage;
      if (!dsp_alive) begin
        request         <= 1'b0;
        snapshot_loaded <= 1'b0;
      end else if (snapshot_loaded) begin
        request         <= !request;
        snapshot_loaded <= 1'b0;
      end else if (request == ack_seen) begin
        snapshot_loaded <= 1'b1;
      end
    end
  end

  // The snapshot has no reset, because clk_dsp may be taking it while our reset asserts.
  // A reset clears only the request, which clk_dsp never takes, since it sees our reset one
  // stage earlier.
  always_ff @(posedge clk_pkt) begin
    if (dsp_alive && !snapshot_loaded && (request == ack_seen)) begin
      snapshot <= {good, bad, order, discard, resync};
    end
  end

  // clk_dsp side
  sync_2ff u_request_sync (
    .clk   (clk_dsp),
    .rst_n (rst_dsp_n),
    .d     (request),
    .q     (request_stage)
  );

  always_ff @(posedge clk_dsp or negedge rst_dsp_n) begin
    if (!rst_dsp_n) begin
      request_seen   <= 1'b0;
      ack            <= 1'b0;
      snapshot_taken <= 1'b0;
      count_good     <= '0;
      count_bad      <= '0;
      count_order    <= '0;
      count_discard  <= '0;
      count_resync   <= '0;
    end else begin
      request_seen   <= request_stage;
      snapshot_taken <= pkt_alive && (request_seen != ack);
      if (!pkt_alive) begin
        ack <= request_seen;
      end else if (request_seen != ack) begin
        ack           <= request_seen;
        count_good    <= snapshot[79:64];
        count_bad     <= snapshot[63:48];
        count_order   <= snapshot[47:32];
        count_discard <= snapshot[31:16];
        count_resync  <= snapshot[15:0];
      end
    end
  end

endmodule
