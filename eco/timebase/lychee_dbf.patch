diff --git a/rtl/top/top_control.sv b/rtl/top/top_control.sv
index 7be54f9..ee51cbd 100644
--- a/rtl/top/top_control.sv
+++ b/rtl/top/top_control.sv
@@ -50,7 +50,7 @@ module top_control (
 
   localparam logic [31:0] ID_VALUE        = 32'h4C59_4348;
   localparam logic [7:0]  BASE_REVISION   = 8'd1;
-  localparam logic [7:0]  METAL_REVISION  = 8'd0;
+  localparam logic [7:0]  METAL_REVISION  = 8'd1;
   localparam logic [31:0] SAMPLES_PER_SEC = 32'd67_500_000;
   localparam logic [31:0] LAST_COUNT      = 32'd67_499_999;
   localparam logic [4:0]  ROUND_TAIL      = 5'd18;
@@ -98,6 +98,7 @@ module top_control (
   logic [31:0] next_sample;
   logic [31:0] next_seconds;
   logic [31:0] next_count;
+  logic        count_end;
   logic        load_pending;
 
   logic [31:0] product;
@@ -297,7 +298,7 @@ module top_control (
           load_pending <= 1'b0;
         end else begin
           next_sample <= time_sample + 32'd1;
-          if (count == LAST_COUNT) begin
+          if (count_end) begin
             next_seconds <= seconds + 32'd1;
             next_count   <= 32'd0;
           end else begin
@@ -313,6 +314,17 @@ module top_control (
     end
   end
 
+  // The second ends at a count of LAST_COUNT or more. next_count changes only at the end of
+  // the even cycle and count takes it at the end of the odd one, so this register holds
+  // count >= LAST_COUNT whenever the even cycle reads it.
+  always_ff @(posedge clk_dsp or negedge rst_n) begin
+    if (!rst_n) begin
+      count_end <= 1'b0;
+    end else begin
+      count_end <= (next_count >= LAST_COUNT);
+    end
+  end
+
   // Window, round and swap for the next sample time, in the odd cycle
   assign window_open   = pilot_enable && window_armed && (next_sample == window_start);
   assign window_next   = pilot_enable && (window_open ? (pilot_length != 32'd0) : (window_left != 32'd0));
