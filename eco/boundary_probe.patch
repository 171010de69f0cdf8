Packets framed one sample late, so each output packet starts and is stamped at T mod 128 = 1

--- a/rtl/top/packer.sv
+++ b/rtl/top/packer.sv
@@ -131,7 +131,7 @@
 
   assign pending      = desc_toggle != ack_seen;
   assign offset       = beam_time[6:0];
-  assign first_sample = beam_valid && (offset == 7'd0);
+  assign first_sample = beam_valid && (offset == 7'd1);
   assign next_sample  = beam_time == expected_time;
   assign time_ok      = frame_time == beam_time;
   assign sample[0]    = beam0_data;
--- a/rtl/top/top_control.sv
+++ b/rtl/top/top_control.sv
@@ -363,7 +363,7 @@
         time_window <= window_next;
         time_round  <= round_next;
 
-        if (next_sample[6:0] == 7'd0) begin
+        if (next_sample[6:0] == 7'd1) begin
           frame_time    <= next_sample;
           frame_seconds <= next_seconds;
           frame_count   <= next_count;
