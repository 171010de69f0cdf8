// Delay tracking and the read side of both alignment buffers.
// The timebase is registered once, and the delay D advances by the rate once per sample time,
// or takes a committed value instead. While the dish is absent its gated clock stops, so
// after a restart a shift-add multiply finds rate x the updates due by the time bus, and the
// tracker adds that product once. Polarization 1 runs exactly one cycle behind polarization 0
// on delayed copies of the time and the integer delay, so both use the same D for a sample
// time. The two read ports' histories leave on one tap bus, pol 0 then pol 1.
module dish_reader #(
  parameter int TAPS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [31:0]          time_sample,
  input  logic                 time_phase,

  input  logic                 delay_commit,
  input  logic [15:0]          commit_int,
  input  logic [23:0]          commit_frac,
  input  logic [24:0]          commit_rate,
  output logic [31:0]          delay_now,
  output logic                 catch_up,

  input  logic                 present,
  input  logic                 window0_valid,
  input  logic [31:0]          window0_write_index,
  input  logic [31:0]          window0_run_start,
  input  logic                 window0_mature,
  input  logic                 window1_valid,
  input  logic [31:0]          window1_write_index,
  input  logic [31:0]          window1_run_start,
  input  logic                 window1_mature,

  output logic                 buffer0_read_en,
  output logic [7:0]           buffer0_read_addr,
  input  logic [31:0]          buffer0_read_data,
  output logic                 buffer1_read_en,
  output logic [7:0]           buffer1_read_addr,
  input  logic [31:0]          buffer1_read_data,

  output logic                 phase,
  output logic [7:0]           table_row,

  output logic                 taps_valid,
  output logic                 taps_pol,
  output logic [TAPS*32-1:0]   taps,

  output logic [15:0]          underrun_count
);

  logic [31:0] sample;
  logic [31:0] sample_late;
  logic        phase_late;
  logic [15:0] delay_int_late;
  logic [1:0]  started;

  logic [39:0] delay;
  logic [24:0] rate;
  logic        commit_pending;
  logic [39:0] delay_addend;
  logic [39:0] delay_sum;

  logic [31:0] due_steps;
  logic        time_jump;
  logic        catch_up_start;
  logic        catch_up_hold;
  logic        jump_owed;
  logic        catch_up_busy;
  logic [5:0]  catch_up_step;
  logic        multiply_last;
  logic        product_add;
  logic        update_due;
  logic        update_taken;
  logic [24:0] product_high;
  logic [31:0] product_low;
  logic [25:0] partial;
  logic [25:0] partial_sum;

  logic [TAPS*32-1:0] taps0;
  logic [TAPS*32-1:0] taps1;
  logic [31:0]        port0_address;
  logic               underrun0;
  logic               underrun1;

  // Timebase registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample         <= '0;
      phase          <= 1'b0;
      phase_late     <= 1'b0;
      delay_int_late <= '0;
      started        <= '0;
    end else begin
      sample         <= time_sample;
      phase          <= time_phase;
      phase_late     <= phase;
      delay_int_late <= delay[39:24];
      started        <= {started[0], 1'b1};
    end
  end

  // Reference time of the catch-up
  // sample_late is the time bus of the edge before, so one update is due between them unless
  // the clock stopped or T was loaded. It holds while a jump waits for a running catch-up, and
  // the next catch-up then covers the whole wait.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_late <= '0;
    end else if (!catch_up_hold) begin
      sample_late <= sample;
    end
  end

  // Updates due
  // Each edge leaves D for sample_late + 1, and the sample time now needs D for sample + phase,
  // so the next update should add rate x their difference. A present dish's clock never stops,
  // and it adds one rate per sample time across a time load. A zero rate needs no catch-up.
  assign due_steps = sample - sample_late + {31'd0, phase};
  assign time_jump = started[1] && (due_steps != 32'd1) && (rate != 25'd0)
                     && (!present || jump_owed);

  assign catch_up_start = time_jump && !catch_up_busy && !commit_pending;
  assign catch_up_hold  = time_jump && catch_up_busy;
  assign catch_up       = catch_up_busy || catch_up_start || update_taken;

  // A jump held while absent stays owed once ctl_present rises, so the span that the hold
  // froze is still brought forward. A jump that comes while present is none.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_owed <= 1'b0;
    end else begin
      jump_owed <= catch_up_hold || (jump_owed && time_jump && !catch_up_start);
    end
  end

  // Catch-up multiply
  // Rate x the signed count of due updates, one count bit a cycle from the low end. The count
  // shifts out of the low half as the product shifts in, and the sign bit's step subtracts.
  // That step weighs 2^31, so of the 40 bits that D takes it reaches only 9, and only those
  // bits of the rate are inverted. The idle register takes the count in every cycle.
  assign catch_up_busy = (catch_up_step != 6'd0);
  assign multiply_last = (catch_up_step == 6'd32);
  assign product_add   = (catch_up_step == 6'd33);

  assign partial     = {26{product_low[0]}} & ({rate[24], rate} ^ {17'd0, {9{multiply_last}}});
  assign partial_sum = {product_high[24], product_high} + partial
                       + {25'd0, product_low[0] && multiply_last};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catch_up_step <= '0;
    end else if (catch_up_start) begin
      catch_up_step <= 6'd1;
    end else if (product_add) begin
      catch_up_step <= 6'd0;
    end else if (catch_up_busy) begin
      catch_up_step <= catch_up_step + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_high <= '0;
      product_low  <= '0;
    end else if (catch_up_busy) begin
      product_high <= partial_sum[25:1];
      product_low  <= {partial_sum[0], product_low[31:1]};
    end else begin
      product_high <= '0;
      product_low  <= due_steps;
    end
  end

  // Delay tracker
  // The commit takes the configuration registers at the update itself. No second write can
  // reach them first, because the configuration handshake needs three cycles per access.
  // The product counts the update of its own edge, so a product added in an odd cycle, or while
  // a jump is held, stands for the next update, which is then left out. D is one update ahead
  // until then, and the register port waits for it.
  assign update_due   = !phase && !catch_up_hold;
  assign delay_addend = product_add ? {product_high[7:0], product_low} : {{15{rate[24]}}, rate};
  assign delay_sum    = delay + delay_addend;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      rate  <= '0;
    end else if (update_due && commit_pending) begin
      delay <= {commit_int, commit_frac};
      rate  <= commit_rate;
    end else if (product_add || (update_due && !update_taken)) begin
      delay <= delay_sum;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_taken <= 1'b0;
    end else if (product_add) begin
      update_taken <= update_taken || !update_due;
    end else if (update_due) begin
      update_taken <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
    end else if (delay_commit) begin
      commit_pending <= 1'b1;
    end else if (!phase) begin
      commit_pending <= 1'b0;
    end
  end

  assign delay_now = delay[39:8];
  assign table_row = delay[23:16];

  // Read ports
  // Polarization 1 runs a cycle behind on copies of these registers, so in its idle cycle
  // polarization 0's address is its next one.
  assign port0_address = sample - {16'd0, delay[39:24]};

  dish_read_port #(
    .TAPS (TAPS)
  ) u_port0 (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_time        (sample),
    .phase              (phase),
    .delay_int          (delay[39:24]),
    .next_known         (1'b0),
    .next_address       ('0),
    .present            (present),
    .window_valid       (window0_valid),
    .window_write_index (window0_write_index),
    .window_run_start   (window0_run_start),
    .window_mature      (window0_mature),
    .read_en            (buffer0_read_en),
    .read_addr          (buffer0_read_addr),
    .read_data          (buffer0_read_data),
    .taps               (taps0),
    .underrun           (underrun0)
  );

  dish_read_port #(
    .TAPS (TAPS)
  ) u_port1 (
    .clk                (clk),
    .rst_n              (rst_n),
    .sample_time        (sample_late),
    .phase              (phase_late),
    .delay_int          (delay_int_late),
    .next_known         (1'b1),
    .next_address       (port0_address),
    .present            (present),
    .window_valid       (window1_valid),
    .window_write_index (window1_write_index),
    .window_run_start   (window1_run_start),
    .window_mature      (window1_mature),
    .read_en            (buffer1_read_en),
    .read_addr          (buffer1_read_addr),
    .read_data          (buffer1_read_data),
    .taps               (taps1),
    .underrun           (underrun1)
  );

  // Tap bus, two cycles after each main read
  assign taps       = phase ? taps1 : taps0;
  assign taps_pol   = phase;
  assign taps_valid = started[1];

  // Underrun counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_count <= '0;
    end else if (underrun0 || underrun1) begin
      underrun_count <= underrun_count + {15'd0, underrun0} + {15'd0, underrun1};
    end
  end

endmodule
