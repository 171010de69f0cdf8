--- a/rtl/top/packer.sv
+++ b/rtl/top/packer.sv
@@ -78,6 +78,8 @@
   logic            first_sample;
   logic            next_sample;
   logic            time_ok;
+  logic            enable_previous;
+  logic            enabled;
 
   // Packet-side status
   sync_2ff u_sync_ready (
@@ -118,6 +120,18 @@
     end
   end
 
+  // The output enable arrives from the far end of the strip, and is taken a cycle after it
+  // rises and at once when it falls
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      enable_previous <= 1'b0;
+    end else begin
+      enable_previous <= output_enable;
+    end
+  end
+
+  assign enabled = output_enable && enable_previous;
+
   // Gray to binary
   always_comb begin
     for (int beam = 0; beam < 2; beam++) begin
@@ -213,7 +227,7 @@
 
           if (discard || !next_sample) begin
             discard <= 1'b1;
-            if (first_sample && output_enable) begin
+            if (first_sample && enabled) begin
               number[0] <= number[0] + 4'd1;
               number[1] <= number[1] + 4'd1;
             end
@@ -236,12 +250,12 @@
               desc_oui      <= class_oui;
             end
           end
-        end else if (first_sample && output_enable && commit_wait) begin
+        end else if (first_sample && enabled && commit_wait) begin
           number[0] <= number[0] + 4'd1;
           number[1] <= number[1] + 4'd1;
           drops[0]  <= drops[0] + 16'd1;
           drops[1]  <= drops[1] + 16'd1;
-        end else if (first_sample && output_enable) begin
+        end else if (first_sample && enabled) begin
           // First sample: room check per beam
           packet_seconds  <= frame_seconds;
           packet_fraction <= frame_count;
--- a/rtl/top/top_control.sv
+++ b/rtl/top/top_control.sv
@@ -50,7 +50,7 @@
 
   localparam logic [31:0] ID_VALUE        = 32'h4C59_4348;
   localparam logic [7:0]  BASE_REVISION   = 8'd1;
-  localparam logic [7:0]  METAL_REVISION  = 8'd0;
+  localparam logic [7:0]  METAL_REVISION  = 8'd1;
   localparam logic [31:0] SAMPLES_PER_SEC = 32'd67_500_000;
   localparam logic [31:0] LAST_COUNT      = 32'd67_499_999;
   localparam logic [4:0]  ROUND_TAIL      = 5'd18;
