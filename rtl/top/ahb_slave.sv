// AHB-Lite slave for the register map, one word access at a time.
// The address phase is checked at once: any size other than a word, an unaligned address or an
// unmapped one gets the two-cycle ERROR response. A good access holds hreadyout low, crosses to
// the core clock by a toggle request with its address and data held still, and completes when
// the acknowledge toggle returns. A core-clock reset seen while an access waits ends it with
// ERROR, and the acknowledge path has one stage more than the reset path so the reset is always
// seen first. A packet-side reset seen during a read of a packet-side counter turns its answer
// into ERROR in the same way.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_rst_n,
  input  logic        ahb_hsel,
  input  logic [14:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        req_toggle,
  output logic [12:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        bridge_rst_n,
  input  logic        pkt_rst_n
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DATA,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_ERROR1,
    STATE_ERROR2
  } state_t;

  // Words of the control block below 0x100 that exist
  localparam logic [63:0] CONTROL_WORDS = 64'h0000_0000_00F7_37FF;

  state_t      state;
  logic        address_phase;
  logic        mapped;
  logic        transfer_ok;
  logic        ack_sync;
  logic        ack_seen;
  logic        dsp_alive;
  logic        link_up;
  logic [11:2] offset;
  logic        pkt_alive;
  logic        counter_read;
  logic        counter_lost;

  // Address phase check
  assign address_phase = ahb_hsel && (ahb_htrans inside {2'b10, 2'b11}) && ahb_hready;
  assign offset        = ahb_haddr[11:2];

  always_comb begin
    mapped = 1'b0;
    if (ahb_haddr[14:12] == 3'd0) begin
      if (offset[11:8] == 4'h0) begin
        mapped = CONTROL_WORDS[offset[7:2]];
      end else if (offset[11:6] == 6'b000100) begin
        mapped = 1'b1;
      end else if (offset[11]) begin
        mapped = 1'b1;
      end
    end else if (ahb_haddr[14:12] <= 3'd4) begin
      mapped = 1'b1;
    end
  end

  assign transfer_ok = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00) && mapped;

  // Core-clock side status
  sync_2ff u_sync_alive (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (bridge_rst_n),
    .q     (dsp_alive)
  );

  sync_2ff u_sync_pkt (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (pkt_rst_n),
    .q     (pkt_alive)
  );

  sync_2ff u_sync_ack (
    .clk   (hclk),
    .rst_n (ahb_rst_n),
    .d     (ack_toggle),
    .q     (ack_sync)
  );

  // Packet-side counter reads: PACK_SENT0 and PACK_SENT1, and each dish's counters of its
  // packet side (COUNT_GOOD, COUNT_BAD, COUNT_ORDER, COUNT_DISCARD and COUNT_RESYNC)
  always_comb begin
    counter_read = 1'b0;
    if (!req_write) begin
      if (req_addr[12:10] == 3'd0) begin
        counter_read = (req_addr[9:1] == 9'h00A);
      end else if (req_addr[12:10] <= 3'd4) begin
        counter_read = (req_addr[9:2] == 8'h81) || (req_addr[9:0] == 10'h209);
      end
    end
  end

  // Extra acknowledge stage, so a reset of the core side is seen before its cleared toggle
  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      ack_seen     <= 1'b0;
      link_up      <= 1'b0;
      counter_lost <= 1'b0;
    end else begin
      ack_seen <= ack_sync;
      if (dsp_alive) begin
        link_up <= 1'b1;
      end

      // The access still waits for its acknowledge, so the core side stays in step
      if (state == STATE_IDLE || state == STATE_ERROR2) begin
        counter_lost <= 1'b0;
      end else if (counter_read && !pkt_alive) begin
        counter_lost <= 1'b1;
      end
    end
  end

  // Request toggle
  always_ff @(posedge hclk or negedge ahb_rst_n) begin
    if (!ahb_rst_n) begin
      req_toggle <= 1'b0;
    end else if (!dsp_alive) begin
      req_toggle <= 1'b0;
    end else if (state == STATE_ISSUE && link_up) begin
      req_toggle <= ~req_toggle;
    end
  end

  // Address phase capture. It takes every address phase aimed at us without waiting for
  // hready, which is safe because AHB-Lite holds the address until hready rises. With hready
  // looped back from our own hreadyout, the bench simulator updated hready before this
  // capture read it and lost the address.
  // The request payload has no reset, because the core side may be taking it while hresetn
  // asserts. It holds still while hresetn is low, so the core side takes the access that the
  // toggle announced, and nothing reads it before the first address phase has loaded it.
  always_ff @(posedge hclk) begin
    if (hresetn && ahb_hsel && ahb_htrans[1] && (state == STATE_IDLE || state == STATE_ERROR2)) begin
      req_addr  <= ahb_haddr[14:2];
      req_write <= ahb_hwrite;
    end
  end

  // Write data of the request, without reset like its address
  always_ff @(posedge hclk) begin
    if (state == STATE_DATA && req_write) begin
      req_wdata <= ahb_hwdata;
    end
  end

  // Response and hreadyout, reset by the bus reset itself
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= STATE_IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= 32'd0;
    end else begin
      case (state)
        STATE_IDLE, STATE_ERROR2: begin
          ahb_hrdata <= 32'd0;
          if (address_phase) begin
            if (transfer_ok) begin
              state         <= STATE_DATA;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b0;
            end else begin
              state         <= STATE_ERROR1;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end
          end else begin
            state         <= STATE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        STATE_DATA: begin
          state <= STATE_ISSUE;
        end

        // Stalls until the internal reset has released and the core side has come up
        STATE_ISSUE: begin
          if (link_up) begin
            if (dsp_alive) begin
              state <= STATE_WAIT;
            end else begin
              state     <= STATE_ERROR1;
              ahb_hresp <= 1'b1;
            end
          end
        end

        STATE_WAIT: begin
          if (!dsp_alive) begin
            state     <= STATE_ERROR1;
            ahb_hresp <= 1'b1;
          end else if (ack_seen == req_toggle) begin
            if (ack_error || counter_lost || (counter_read && !pkt_alive)) begin
              state     <= STATE_ERROR1;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= STATE_IDLE;
              ahb_hreadyout <= 1'b1;
              if (!req_write) begin
                ahb_hrdata <= ack_rdata;
              end
            end
          end
        end

        STATE_ERROR1: begin
          state         <= STATE_ERROR2;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        default: begin
          state         <= STATE_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

endmodule
