--- a/rtl/dish/dish_ingress.sv
+++ b/rtl/dish/dish_ingress.sv
@@ -53,6 +53,8 @@
   logic        present_pkt;
   logic        enable;
   logic        idle_pkt;
+  logic        fifo_ready;
+  logic        fifo_ready_previous;
 
   logic        fifo_valid;
   logic [63:0] fifo_data;
@@ -136,7 +138,7 @@
     .in_keep       (in_tkeep),
     .in_last       (in_tlast),
     .in_valid      (in_tvalid),
-    .in_ready      (in_tready),
+    .in_ready      (fifo_ready),
     .out_valid     (fifo_valid),
     .out_data      (fifo_data),
     .out_keep_full (fifo_keep_full),
@@ -281,6 +283,18 @@
 
   assign snapshot_live = pkt_alive_dsp;
 
+  // Ready is given a cycle after the receive FIFO has room again, and is withdrawn at once,
+  // so the beats in flight behind it are as before
+  always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
+    if (!rst_pkt_n) begin
+      fifo_ready_previous <= 1'b0;
+    end else begin
+      fifo_ready_previous <= fifo_ready;
+    end
+  end
+
+  assign in_tready = fifo_ready && fifo_ready_previous;
+
   // idle back to clk_dsp
   always_ff @(posedge clk_pkt or negedge rst_pkt_n) begin
     if (!rst_pkt_n) begin
