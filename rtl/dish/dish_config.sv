// Register port of the dish partition.
// A request is taken once and answered with a one-cycle acknowledge. Table words go to the
// phase table, which answers in its own time, and a read of a packet-side counter waits for
// a fresh snapshot. Every other register is answered in the next cycle. No answer is given
// while the reader catches the delay up, and a write of DELAY_INT commits the integer delay
// with the fractional delay and rate holding registers when it is answered.
module dish_config (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        table_req,
  output logic        table_we,
  output logic [8:0]  table_addr,
  output logic [31:0] table_wdata,
  input  logic        table_ack,
  input  logic [31:0] table_rdata,

  output logic        delay_commit,
  output logic [15:0] delay_int,
  output logic [23:0] delay_frac,
  output logic [24:0] delay_rate,
  input  logic [31:0] delay_now,
  input  logic        present,
  input  logic        catch_up,

  input  logic [15:0] count_good,
  input  logic [15:0] count_bad,
  input  logic [15:0] count_order,
  input  logic [15:0] count_discard,
  input  logic [15:0] count_underrun,
  input  logic [15:0] count_resync,
  input  logic        snapshot_taken,
  input  logic        snapshot_live
);

  localparam logic [8:0] DELAY_INT      = 9'h000;
  localparam logic [8:0] DELAY_FRAC     = 9'h001;
  localparam logic [8:0] RATE           = 9'h002;
  localparam logic [8:0] DELAY_NOW      = 9'h003;
  localparam logic [8:0] COUNT_GOOD     = 9'h004;
  localparam logic [8:0] COUNT_BAD      = 9'h005;
  localparam logic [8:0] COUNT_ORDER    = 9'h006;
  localparam logic [8:0] COUNT_DISCARD  = 9'h007;
  localparam logic [8:0] COUNT_UNDERRUN = 9'h008;
  localparam logic [8:0] COUNT_RESYNC   = 9'h009;

  logic        active;
  logic        start;
  logic        table_access;
  logic        register_write;
  logic        counter_read;
  logic        immediate;
  logic        counter_wait;
  logic        counter_copied;
  logic        counter_done;
  logic [31:0] register_value;
  logic        answer_due;
  logic        answer_hold;
  logic        answer;
  logic        answer_wait;

  // Request decode
  assign start          = cfg_req && !active;
  assign table_access   = !cfg_addr[9];
  assign register_write = start && !table_access && cfg_we;
  assign immediate      = start && !table_access && !counter_read;

  always_comb begin
    case (cfg_addr[8:0])
      COUNT_GOOD,
      COUNT_BAD,
      COUNT_ORDER,
      COUNT_DISCARD,
      COUNT_RESYNC: counter_read = !table_access && !cfg_we;
      default:      counter_read = 1'b0;
    endcase
  end

  assign table_we    = cfg_we;
  assign table_addr  = cfg_addr[8:0];
  assign table_wdata = cfg_wdata;

  always_comb begin
    case (cfg_addr[8:0])
      DELAY_INT:      register_value = {16'd0, delay_int};
      DELAY_FRAC:     register_value = {8'd0, delay_frac};
      RATE:           register_value = {{7{delay_rate[24]}}, delay_rate};
      DELAY_NOW:      register_value = delay_now;
      COUNT_GOOD:     register_value = {16'd0, count_good};
      COUNT_BAD:      register_value = {16'd0, count_bad};
      COUNT_ORDER:    register_value = {16'd0, count_order};
      COUNT_DISCARD:  register_value = {16'd0, count_discard};
      COUNT_UNDERRUN: register_value = {16'd0, count_underrun};
      COUNT_RESYNC:   register_value = {16'd0, count_resync};
      default:        register_value = '0;
    endcase
  end

  // Answer
  // An absent dish's clock may have just restarted, and the reader sees the missed updates
  // only in the cycle after that edge, so an access taken while absent waits one cycle.
  assign answer_due   = immediate || table_ack || counter_done || answer_wait;
  assign answer_hold  = catch_up || (start && !present);
  assign answer       = answer_due && !answer_hold;
  assign delay_commit = answer && !table_access && cfg_we && (cfg_addr[8:0] == DELAY_INT);

  // Handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      table_req   <= 1'b0;
      cfg_ack     <= 1'b0;
      cfg_rdata   <= '0;
      answer_wait <= 1'b0;
    end else begin
      if (!cfg_req) begin
        active <= 1'b0;
      end else if (start) begin
        active <= 1'b1;
      end

      if (start && table_access) begin
        table_req <= 1'b1;
      end else if (table_ack) begin
        table_req <= 1'b0;
      end

      cfg_ack     <= answer;
      answer_wait <= answer_due && answer_hold;

      if (answer) begin
        cfg_rdata <= table_access ? table_rdata : register_value;
      end
    end
  end

  // Packet-side counter reads
  // The first copy after the request may hold a snapshot loaded long before, for example
  // while the gate was closed. The second one was loaded after the first was acknowledged,
  // so it counts every packet seen before the request. A packet side in reset has nothing
  // to copy, and the read is answered at once so that the bridge can refuse it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counter_wait   <= 1'b0;
      counter_copied <= 1'b0;
      counter_done   <= 1'b0;
    end else begin
      counter_done <= 1'b0;
      if (start && counter_read) begin
        counter_wait   <= 1'b1;
        counter_copied <= 1'b0;
      end else if (counter_wait) begin
        if (!snapshot_live || (snapshot_taken && counter_copied)) begin
          counter_wait <= 1'b0;
          counter_done <= 1'b1;
        end else if (snapshot_taken) begin
          counter_copied <= 1'b1;
        end
      end
    end
  end

  // Delay registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_int  <= '0;
      delay_frac <= '0;
      delay_rate <= '0;
    end else if (register_write) begin
      case (cfg_addr[8:0])
        DELAY_INT:  delay_int  <= cfg_wdata[15:0];
        DELAY_FRAC: delay_frac <= cfg_wdata[23:0];
        RATE:       delay_rate <= cfg_wdata[24:0];
        default:    ;
      endcase
    end
  end

endmodule
