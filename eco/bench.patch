Release 1.2: redirect streams long enough for a drain at one record per cycle
--- a/tb/barwing_cow_tb.sv
+++ b/tb/barwing_cow_tb.sv
@@ -2926,7 +2926,7 @@
     int pieces;
 
     phase($sformatf("log_ready low %0d cycles under a redirect in every cycle", stall));
-    start_redirect_stream(600);
+    start_redirect_stream(800);
     arm_log_pattern(1, ~64'd0 << stall);
     wait_cycles(stall + 2);
     release_edge = log_low_edges.size() > 0 ? log_low_edges[$] + 1 : cycle;
@@ -2957,7 +2957,7 @@
     logic [31:0] data;
 
     phase("log_ready held low under a redirect in every cycle");
-    start_redirect_stream(600);
+    start_redirect_stream(800);
     log_hold = 1;
     wait (log_low_edges.size() > 0);
     first_low = log_low_edges[0];
@@ -3002,7 +3002,7 @@
     int pieces;
 
     phase("log_ready high one cycle in four under a redirect in every cycle");
-    start_redirect_stream(600);
+    start_redirect_stream(800);
     log_ready_period = 4;
     wait (log_low_edges.size() > 0);
     first_low = log_low_edges[0];
