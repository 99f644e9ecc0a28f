Sixth RTL change after freeze (review row R38): a push takes the remap log's
last head place also in the cycle in which the head gives up a record, so
that two log_ready stalls in one unbroken run of records start no drain.
Applied by eco/eco.mk to a copy of the project; rtl/ stays as layout L10 was
built from it.

--- a/rtl/cow_remap_log.sv
+++ b/rtl/cow_remap_log.sv
@@ -40,6 +40,8 @@
 
   logic                    read_issue;
   logic                    bypass;
+  logic                    to_head;
+  logic                    memory_push;
   logic                    to_memory;
 
   logic                    incoming_valid;
@@ -87,10 +89,16 @@
 
   // Let a push bypass the memory only while it holds nothing older. A push
   // always gets the memory port, because the pipeline cannot wait for it.
+  // A push also takes the last head place in the cycle in which a record
+  // leaves, since in a stream one place always holds the record on log_.
+  // log_ready comes too late for the memory port, so the memory is written
+  // then as well, but the write pointer stays and the word is never read.
   assign stored_count = write_pointer - read_pointer;
   assign stored = stored_count != '0;
   assign bypass = push_valid & !stored & !read_pending & !head_valid[HEAD_RECORDS-1];
+  assign to_head = push_valid & !stored & !read_pending & (!head_valid[HEAD_RECORDS-1] | pop);
   assign to_memory = push_valid & !bypass;
+  assign memory_push = push_valid & !to_head;
   assign read_issue = stored & !push_valid & !head_valid[HEAD_RECORDS - 1 - 32'(read_pending)];
 
   // Hold admission while the memory drains at the consumer's rate, so that
@@ -119,7 +127,7 @@
       read_pointer <= '0;
       read_pending <= 1'b0;
     end else begin
-      if (to_memory) begin
+      if (memory_push) begin
         write_pointer <= write_pointer + 1'b1;
       end
       if (read_issue) begin
@@ -145,7 +153,7 @@
   );
 
   // head records
-  assign incoming_valid = read_pending | bypass;
+  assign incoming_valid = read_pending | to_head;
   assign incoming_record = read_pending ? memory_rdata : push_data;
 
   always_comb begin
