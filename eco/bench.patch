Bench change of release 2.1 (review row R38), which only the RTL of eco/rtl.patch passes: a log_ready
stall of two cycles under a redirect in every cycle now fits in the remap log's head and starts no drain,
so +test=log_drain requires a record and a piece at every edge after it. The five stalled-log stream
runs of the seed regression pass on that RTL, so their rows leave tb/pending. Applied by eco/eco.mk to
a copy of the project.

--- a/tb/barwing_cow_tb.sv
+++ b/tb/barwing_cow_tb.sv
@@ -3445,6 +3445,14 @@
     return -1;
   endfunction
 
+  // A stall shorter than the head starts no drain, because the record on log_ leaves a place for each stalled
+  // cycle: a record and a piece are taken at every edge of the window.
+  task automatic check_no_drain(int stall, longint release_edge, int records, int pieces);
+    if (records != log_window || pieces != log_window)
+      fail($sformatf("stall %0d cycles: %0d records and %0d pieces in the %0d cycles from cycle %0d, expected one of each at every edge",
+                     stall, records, pieces, log_window, release_edge));
+  endtask
+
   task automatic check_drain(int stall, longint release_edge, string label = "");
     string what = label == "" ? $sformatf("stall %0d cycles", stall) : label;
     longint last = release_edge + log_window - 1;
@@ -3538,7 +3546,10 @@
     decisions_rate = per_edge(pieces, log_window);
     $display("test %s: stall %0d cycles: %0d records and %0d decisions in %0d cycles from cycle %0d, up to %0d live entries",
              test, stall, records, pieces, log_window, release_edge, live_peak);
-    check_drain(stall, release_edge);
+    if (stall < HEAD_RECORDS)
+      check_no_drain(stall, release_edge, records, pieces);
+    else
+      check_drain(stall, release_edge);
     if (records_rate < drain_records_min)
       fail($sformatf("stall %0d cycles: %0.4f records per cycle in the window, below %0.4f", stall, records_rate,
                      drain_records_min));
--- a/tb/pending
+++ b/tb/pending
@@ -1,6 +1 @@
 idle_power_sram_mw    2.062 mW against at most 2 mW in the idle window (layouts L7, L8, L10 and L11): all of it is the constant leakage of the SRAM views, 128.9 uW for each of the 16 instances, which no state lowers; their clock power there is 0.000 mW with every gate closed, and the kit has no power switch, so no gating or layout change can meet the target
-test=streams,seed=2,period=1.000    stalled_log_decisions_per_cycle 0.9760 against at least 0.98 in the stream of whole-chunk redirects with log_ready low one cycle in twelve: two stalls in one unbroken run of records fill the remap log's head, because a push into a full head goes to the log memory even in a cycle in which the head gives up a record, and the drain that it starts holds redirect admission for 12 to 14 cycles (design review, row R38); a design fault, not fixed in release 2.1
-test=streams,seed=6,period=1.000    stalled_log_decisions_per_cycle 0.9770 against at least 0.98 in the stream of whole-chunk redirects with log_ready low one cycle in twelve: two stalls in one unbroken run of records fill the remap log's head, because a push into a full head goes to the log memory even in a cycle in which the head gives up a record, and the drain that it starts holds redirect admission for 12 to 14 cycles (design review, row R38); a design fault, not fixed in release 2.1
-test=streams,seed=8,period=1.000    stalled_log_decisions_per_cycle 0.9646 against at least 0.98 in the stream of whole-chunk redirects with log_ready low one cycle in twelve: two stalls in one unbroken run of records fill the remap log's head, because a push into a full head goes to the log memory even in a cycle in which the head gives up a record, and the drain that it starts holds redirect admission for 12 to 14 cycles (design review, row R38); a design fault, not fixed in release 2.1
-test=streams,seed=6,period=1.111    stalled_log_decisions_per_cycle 0.9792 against at least 0.98 in the stream of whole-chunk redirects with log_ready low one cycle in twelve: two stalls in one unbroken run of records fill the remap log's head, because a push into a full head goes to the log memory even in a cycle in which the head gives up a record, and the drain that it starts holds redirect admission for 12 to 14 cycles (design review, row R38); a design fault, not fixed in release 2.1
-test=streams,seed=8,period=1.111    stalled_log_decisions_per_cycle 0.9590 against at least 0.98 in the stream of whole-chunk redirects with log_ready low one cycle in twelve: two stalls in one unbroken run of records fill the remap log's head, because a push into a full head goes to the log memory even in a cycle in which the head gives up a record, and the drain that it starts holds redirect admission for 12 to 14 cycles (design review, row R38); a design fault, not fixed in release 2.1
