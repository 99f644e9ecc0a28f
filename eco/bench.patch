Release 1.2: bench phases and checks for the remap-log drain and the last two free scoreboard slots
--- a/tb/barwing_cow_tb.sv
+++ b/tb/barwing_cow_tb.sv
@@ -1730,6 +1730,84 @@
     end
   endtask
 
+  // A redirect that finds a free slot and word at its decision must redirect without waiting. Slots are given
+  // lowest first and retire in record order, so depth - 4 records taken and depth - 6 redirects sent leave free
+  // only slots depth - 6 and depth - 5, below four live entries. Two redirects then take them in consecutive
+  // cycles, each holding a wait place, and the second decides in the cycle after the first one's insert.
+  task automatic last_two_free_slots();
+    int retired = depth - 4;
+    int refilled = depth - 6;
+    int unsigned base = pieces_taken;
+    int unsigned records_base = records_taken;
+    int remaining;
+    logic [31:0] data;
+
+    phase("last two free scoreboard slots taken in consecutive cycles");
+    for (int i = 0; i < 5000 && model.free_level() < free_target; i++)
+      @(posedge clk);
+    reg_read(REG_CNT_STALLS, data);
+    stalls_seen = data;
+
+    // fill the scoreboard with records held
+    log_hold = 1;
+    for (int i = 0; i < depth; i++)
+      send_write(2, fresh_shared(i % 8), 0, 512);
+    for (int i = 0; i < 2000 && pieces_taken < base + depth; i++)
+      @(posedge clk);
+    if (pieces_taken != base + depth)
+      fail($sformatf("%0d of %0d redirects left with the scoreboard empty", pieces_taken - base, depth));
+    reg_expect(REG_SB_LEVEL, depth, 32'h7F);
+    reg_expect(REG_LOG_LEVEL, depth, 32'h1FF);
+
+    // take the oldest records, never more ready cycles than records still to take
+    for (int i = 0; i < 16 && records_taken < records_base + retired; i++) begin
+      remaining = records_base + retired - records_taken;
+      arm_log_pattern(1, (64'd1 << remaining) - 1);
+      wait_cycles(remaining + 4);
+    end
+    if (records_taken != records_base + retired)
+      fail($sformatf("%0d of %0d records taken", records_taken - records_base, retired));
+    wait_cycles(8);
+    reg_expect(REG_SB_LEVEL, depth - retired, 32'h7F);
+    reg_expect(REG_LOG_LEVEL, depth - retired, 32'h1FF);
+
+    // refill the low slots, leaving two free
+    base = pieces_taken;
+    for (int i = 0; i < refilled; i++)
+      send_write(2, fresh_shared(i % 8), 0, 512);
+    for (int i = 0; i < 2000 && pieces_taken < base + refilled; i++)
+      @(posedge clk);
+    if (pieces_taken != base + refilled)
+      fail($sformatf("%0d of %0d redirects left with %0d free slots", pieces_taken - base, refilled, retired));
+    reg_expect(REG_SB_LEVEL, depth - 2, 32'h7F);
+    reg_expect(REG_STATUS, 32'h0, 32'h40);
+    expect_stalls(0);
+
+    // be_valid rises at edge 6 and the piece is taken at edge 7, so the bench counts 7 cycles from the edge
+    // that takes the command.
+    base = pieces_taken;
+    open_window();
+    send_write(2, fresh_shared(2), 0, 512);
+    send_write(2, fresh_shared(5), 0, 512);
+    for (int i = 0; i < 200 && pieces_taken < base + 2; i++)
+      @(posedge clk);
+    wait_cycles(4);
+    window_open = 0;
+    $display("test %s: redirects into the last two free slots taken at cycles %0d and %0d, the second command at cycle %0d",
+             test, window_first, window_last, last_accept_cycle);
+    if (window_pieces != 2)
+      fail($sformatf("%0d of 2 redirects left with two free scoreboard slots", window_pieces));
+    else if (window_last != window_first + 1 || window_last != last_accept_cycle + 7)
+      fail($sformatf("redirects into the last two free slots left %0d and %0d cycles after the second command, expected 6 and 7",
+                     window_first - last_accept_cycle, window_last - last_accept_cycle));
+    reg_expect(REG_SB_LEVEL, depth, 32'h7F);
+    reg_expect(REG_STATUS, 32'h40, 32'h40);
+    expect_stalls(0);
+
+    log_hold = 0;
+    wait_idle();
+  endtask
+
   // order on one chunk, bitmap words, latency and splitting
   task automatic run_ordering();
     longint chunk;
@@ -1920,6 +1998,7 @@
     expect_stalls(3);
 
     scoreboard_fragments();
+    last_two_free_slots();
 
     phase("free list empty, one word while another redirect is in flight");
     free_auto = 0;
@@ -2882,6 +2961,56 @@
 
   int log_window = 512;
 
+  // first edge from first up to last at which a transfer is taken (taken = 1) or not taken (taken = 0), or -1
+  function automatic longint first_edge(longint edges[$], longint first, longint last, bit taken);
+    for (longint edge_cycle = first; edge_cycle <= last; edge_cycle++)
+      if ((edges_between(edges, edge_cycle, edge_cycle) > 0) == taken)
+        return edge_cycle;
+    return -1;
+  endfunction
+
+  // The drain starts two edges after log_ready rises, from the records taken at the first two. Redirects admitted
+  // before it leave on be_ within the command latency of eight cycles and push their records, the memory is then
+  // read at every edge, and no redirect is admitted until it is empty. The memory is empty at the latest three
+  // records before the log, which holds three records in its head.
+  localparam int ADMITTED_CYCLES = 8;
+  localparam int HEAD_RECORDS = 3;
+  real drain_records_min = 0.95;
+
+  task automatic check_drain(int stall, longint release_edge);
+    longint last = release_edge + log_window - 1;
+    longint drain_start = release_edge + 2;
+    longint gap_start;
+    longint resume;
+    longint drain_end;
+    int late_pieces;
+    int owed;
+
+    // find the drain's run of records
+    gap_start = first_edge(record_edges, release_edge, last, 0);
+    resume = gap_start < 0 ? -1 : first_edge(record_edges, gap_start, last, 1);
+    drain_end = resume < 0 ? -1 : first_edge(record_edges, resume, last, 0);
+    if (drain_end < 0) begin
+      fail($sformatf("stall %0d cycles: no drain found in the %0d cycles from cycle %0d", stall, log_window,
+                     release_edge));
+      return;
+    end
+    $display("test %s: stall %0d cycles: drain from cycle %0d, records at every edge from cycle %0d to %0d",
+             test, stall, drain_start, resume, drain_end - 1);
+
+    // check that admission is held while the memory drains
+    late_pieces = edges_between(piece_edges, drain_start + ADMITTED_CYCLES, drain_end - HEAD_RECORDS);
+    if (late_pieces > 0)
+      fail($sformatf("stall %0d cycles: %0d pieces taken on be_ from cycle %0d to %0d, after the drain started at cycle %0d and before the log memory was empty",
+                     stall, late_pieces, drain_start + ADMITTED_CYCLES, drain_end - HEAD_RECORDS, drain_start));
+
+    // check that the records leave at every edge until the log is empty
+    owed = edges_between(piece_edges, 0, drain_end - 1) - edges_between(record_edges, 0, drain_end - 1);
+    if (owed != 0)
+      fail($sformatf("stall %0d cycles: no record taken at cycle %0d with log_ready high, while %0d records were owed",
+                     stall, drain_end, owed));
+  endtask
+
   // Queue whole-chunk redirects to fresh chunks in changing banks, and wait until a record has left at each of
   // the last 64 edges, which shows a push in every cycle.
   task automatic start_redirect_stream(int commands);
@@ -2926,7 +3055,7 @@
     int pieces;
 
     phase($sformatf("log_ready low %0d cycles under a redirect in every cycle", stall));
-    start_redirect_stream(600);
+    start_redirect_stream(800);
     arm_log_pattern(1, ~64'd0 << stall);
     wait_cycles(stall + 2);
     release_edge = log_low_edges.size() > 0 ? log_low_edges[$] + 1 : cycle;
@@ -2940,6 +3069,10 @@
     decisions_rate = per_edge(pieces, log_window);
     $display("test %s: stall %0d cycles: %0d records and %0d decisions in %0d cycles from cycle %0d, up to %0d live entries",
              test, stall, records, pieces, log_window, release_edge, live_peak);
+    check_drain(stall, release_edge);
+    if (records_rate < drain_records_min)
+      fail($sformatf("stall %0d cycles: %0.4f records per cycle in the window, below %0.4f", stall, records_rate,
+                     drain_records_min));
     end_redirect_stream(base_records, base_redirects);
   endtask
 
@@ -2957,7 +3090,7 @@
     logic [31:0] data;
 
     phase("log_ready held low under a redirect in every cycle");
-    start_redirect_stream(600);
+    start_redirect_stream(800);
     log_hold = 1;
     wait (log_low_edges.size() > 0);
     first_low = log_low_edges[0];
@@ -2992,18 +3125,19 @@
     end_redirect_stream(base_records, base_redirects);
   endtask
 
-  // log_ready is high at one edge in four from the first edge of the case. The window starts 64 edges later,
+  // log_ready is high at every period-th edge from the first edge of the case. The window starts 64 edges later,
   // when every scoreboard entry holds a record, and spans log_window edges.
-  task automatic slow_log_case(output real records_rate, output real decisions_rate);
+  task automatic slow_log_case(int period, output real records_rate, output real decisions_rate);
+    string counts[5] = '{"zero", "one", "two", "three", "four"};
     int unsigned base_records = records_taken;
     int unsigned base_redirects = model.redirects;
     longint first_low;
     int records;
     int pieces;
 
-    phase("log_ready high one cycle in four under a redirect in every cycle");
-    start_redirect_stream(600);
-    log_ready_period = 4;
+    phase($sformatf("log_ready high one cycle in %s under a redirect in every cycle", counts[period]));
+    start_redirect_stream(800);
+    log_ready_period = period;
     wait (log_low_edges.size() > 0);
     first_low = log_low_edges[0];
     while (cycle < first_low + 64 + log_window)
@@ -3012,8 +3146,8 @@
     pieces = edges_between(piece_edges, first_low + 64, first_low + 63 + log_window);
     records_rate = per_edge(records, log_window);
     decisions_rate = per_edge(pieces, log_window);
-    $display("test %s: log_ready high one cycle in four from cycle %0d: %0d records and %0d decisions in %0d cycles from cycle %0d, up to %0d live entries",
-             test, first_low, records, pieces, log_window, first_low + 64, live_peak);
+    $display("test %s: log_ready high one cycle in %s from cycle %0d: %0d records and %0d decisions in %0d cycles from cycle %0d, up to %0d live entries",
+             test, counts[period], first_low, records, pieces, log_window, first_low + 64, live_peak);
     log_ready_period = 0;
     end_redirect_stream(base_records, base_redirects);
   endtask
@@ -3102,13 +3236,15 @@
       fail("case not reached: no redirect waited in any alignment");
   endtask
 
-  // R29: drain after log_ready stalls, a log that fills and a slow log consumer
+  // R29: drain after log_ready stalls, a log that fills and slow log consumers
   task automatic run_log_drain();
     int stalls[4] = '{2, 4, 8, 16};
     real records_rate;
     real decisions_rate;
     real lowest = 1.0;
     real held_decisions;
+    int consumer_periods[2] = '{2, 3};
+    string consumer_figures[2] = '{"half_rate_log_records_per_cycle", "third_rate_log_records_per_cycle"};
 
     setup();
     foreach (stalls[s]) begin
@@ -3123,9 +3259,20 @@
     $display("FIGURE log_full_release_records_per_cycle %0.4f", records_rate);
     $display("FIGURE log_full_release_decisions_per_cycle %0.4f", decisions_rate);
 
-    slow_log_case(records_rate, decisions_rate);
+    slow_log_case(4, records_rate, decisions_rate);
     $display("FIGURE slow_log_decisions_per_cycle %0.4f", decisions_rate);
 
+    // Clear the shared chunks first, so that the two streams below find fresh chunks in every bank. Eight
+    // streams of 800 redirects would take about 800 of the 875 chunks in each bank.
+    share_volume_again();
+    foreach (consumer_periods[c]) begin
+      slow_log_case(consumer_periods[c], records_rate, decisions_rate);
+      $display("FIGURE %s %0.4f", consumer_figures[c], records_rate);
+      if (records_rate < 0.9 / consumer_periods[c])
+        fail($sformatf("log_ready high one cycle in %0d: %0.4f records per cycle, below %0.4f (90%% of the consumer rate %0.4f)",
+                       consumer_periods[c], records_rate, 0.9 / consumer_periods[c], 1.0 / consumer_periods[c]));
+    end
+
     run_passing_cases();
     finish_test();
   endtask
