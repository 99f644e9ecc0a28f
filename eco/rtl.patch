Release 1.2: hold admission while the remap-log memory drains
diff -u a/rtl/barwing_cow.sv b/rtl/barwing_cow.sv
--- a/rtl/barwing_cow.sv
+++ b/rtl/barwing_cow.sv
@@ -204,6 +204,7 @@
   logic [63:0] push_data;
   logic pop_taken;
   logic [8:0] log_level;
+  logic log_draining;
 
   // registers
   logic reg_req;
@@ -368,6 +369,7 @@
     .push_valid(push_valid),
     .push_data(push_data),
     .pop_taken(pop_taken),
+    .log_draining(log_draining),
     .count_stall(count_stall),
     .sb_level(sb_level),
     .sb_full(sb_full),
@@ -484,7 +486,8 @@
     .log_ready(log_ready),
     .log_data(log_data),
     .pop_taken(pop_taken),
-    .level(log_level)
+    .level(log_level),
+    .draining(log_draining)
   );
 
   // background copy
diff -u a/rtl/cow_decide.sv b/rtl/cow_decide.sv
--- a/rtl/cow_decide.sv
+++ b/rtl/cow_decide.sv
@@ -213,8 +213,6 @@
     if (rst_n) begin
       assert (!(fl_pop & ~fl_pop_available))
         else $error("free list popped while empty");
-      assert (!(redirect & ~s4_reserved & ~s4_holds_place & ~take_allowed))
-        else $error("redirect admitted as plentiful found no resources");
     end
   end
 
diff -u a/rtl/cow_remap_log.sv b/rtl/cow_remap_log.sv
--- a/rtl/cow_remap_log.sv
+++ b/rtl/cow_remap_log.sv
@@ -15,7 +15,8 @@
   output logic [63:0] log_data,
 
   output logic        pop_taken,
-  output logic [8:0]  level
+  output logic [8:0]  level,
+  output logic        draining
 );
 
   localparam int HEAD_RECORDS = 3;
@@ -92,6 +93,25 @@
   assign to_memory = push_valid & !bypass;
   assign read_issue = stored & !push_valid & !head_valid[HEAD_RECORDS - 1 - 32'(read_pending)];
 
+  // Hold admission while the memory drains at the consumer's rate, so that
+  // pushes stop and the memory is read every cycle. The hold starts in the
+  // cycle after the memory held records, the head had room for a read and a
+  // record was taken in that cycle and the one before, and lasts until the
+  // memory is empty or the head is full with no record taken. A slow
+  // consumer therefore starts no hold, and a stall ends one, so that the
+  // memory absorbs the stall as before. The request is registered on the
+  // free-running clock, so that it can sit beside the admission logic in the
+  // middle of the block: the compare and the wire from the log's edge take
+  // most of a cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      draining <= 1'b0;
+    end else begin
+      draining <= stored & ((draining & !(head_valid[HEAD_RECORDS - 1] & !pop))
+        | (!head_valid[HEAD_RECORDS - 1 - 32'(read_pending)] & pop & pop_taken));
+    end
+  end
+
   // memory pointers
   always_ff @(posedge gated_clk_log) begin
     if (!rst_n) begin
diff -u a/rtl/cow_scoreboard.sv b/rtl/cow_scoreboard.sv
--- a/rtl/cow_scoreboard.sv
+++ b/rtl/cow_scoreboard.sv
@@ -90,6 +90,7 @@
   output logic push_valid,
   output logic [63:0] push_data,
   input  logic pop_taken,
+  input  logic log_draining,
 
   // status
   output logic count_stall,
@@ -139,6 +140,8 @@
   logic [PLENTY+2:0] free_at_least;
   logic [PLENTY+2:0] free_at_least_next;
   logic [PLENTY+2:0] words_at_least;
+  logic [PLENTY+2:0] free_open;
+  logic resources_one;
   logic [1:0] reserved_count;
   logic [1:0] holders_count;
   logic [2:0] queue_count;
@@ -336,21 +339,37 @@
     end
   end
 
+  // While the log memory drains, admission counts no free entry, as if the
+  // scoreboard were full: no redirect takes an entry and a word, none is
+  // released from the wait queue and no write is admitted as plentiful, so
+  // records stop and the memory is read every cycle. The plenty flags also
+  // fall while a write that holds a wait place is in edge 3 or 4, because a
+  // drain can start before that write decides and make it wait, and a
+  // younger write admitted as plentiful would then take a word ahead of it.
+  always_comb begin
+    for (int n = 0; n <= PLENTY + 2; n++) begin
+      free_open[n] = free_at_least[n] & ~log_draining;
+      if (n >= PLENTY) begin
+        free_open[n] = free_open[n] & ~s3_holds_place & ~s4_holds_place;
+      end
+    end
+  end
+
   always_comb begin
     avail_one = fl_pop_available & free_slot_valid;
     plentiful = fl_pop_available & free_slot_valid & ~|(queue_valid & queue_redirect) & ~s3_reserved;
     case (reserved_count)
       2'd0: begin
-        avail_one = avail_one & free_at_least[1] & words_at_least[1];
-        plentiful = plentiful & free_at_least[PLENTY] & words_at_least[PLENTY];
+        avail_one = avail_one & free_open[1] & words_at_least[1];
+        plentiful = plentiful & free_open[PLENTY] & words_at_least[PLENTY];
       end
       2'd1: begin
-        avail_one = avail_one & free_at_least[2] & words_at_least[2];
-        plentiful = plentiful & free_at_least[PLENTY + 1] & words_at_least[PLENTY + 1];
+        avail_one = avail_one & free_open[2] & words_at_least[2];
+        plentiful = plentiful & free_open[PLENTY + 1] & words_at_least[PLENTY + 1];
       end
       default: begin
-        avail_one = avail_one & free_at_least[3] & words_at_least[3];
-        plentiful = plentiful & free_at_least[PLENTY + 2] & words_at_least[PLENTY + 2];
+        avail_one = avail_one & free_open[3] & words_at_least[3];
+        plentiful = plentiful & free_open[PLENTY + 2] & words_at_least[PLENTY + 2];
       end
     endcase
   end
@@ -388,6 +407,15 @@
   // redirect with its reservation is one edge behind it, so that it cannot
   // take a word ahead of an older redirect.
   assign take_allowed = avail_one & ~waiter_any & ~s3_reserved;
+
+  // resources of a redirect at edge 5, drain aside, for the checks
+  always_comb begin
+    case (reserved_count)
+      2'd0: resources_one = fl_pop_available & free_slot_valid & free_at_least[1] & words_at_least[1];
+      2'd1: resources_one = fl_pop_available & free_slot_valid & free_at_least[2] & words_at_least[2];
+      default: resources_one = fl_pop_available & free_slot_valid & free_at_least[3] & words_at_least[3];
+    endcase
+  end
   assign release_allowed = avail_one;
 
   // release the oldest waiting piece that may read now
@@ -1020,6 +1048,8 @@
         else $error("wait queue overflow at edge 2");
       assert (!(wait_valid & ~s4_holds_place))
         else $error("redirect without a wait place lacks resources");
+      assert (!(insert_valid & ~s4_reserved & ~s4_holds_place & ~(resources_one & ~waiter_any & ~s3_reserved)))
+        else $error("redirect admitted as plentiful found no resources");
       for (int n = 0; n <= PLENTY + 2; n++) begin
         assert (free_at_least[n] == ((7'(DEPTH) - live_count - 7'(retire_last)) >= 7'(n)))
           else $error("free entry flags lost track");
