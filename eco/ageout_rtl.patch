diff -ru a/rtl/isq_queue.sv b/rtl/isq_queue.sv
--- a/rtl/isq_queue.sv
+++ b/rtl/isq_queue.sv
@@ -228,22 +228,20 @@
   end
 
   // Count cycles in which the oldest candidate is passed over
+  // The count goes on, up to 15, while the oldest waits, and the pick compares it
+  // with the limit of its own cycle, so that a limit written meanwhile takes effect.
   logic oldest_taken;
-  logic [4:0] passed_next;
 
   assign oldest_taken = !hold && ((select_now && (use_oldest || (|(oldest & bank_free)))) || enter_hold);
-  assign passed_next = {1'b0, passed_count} + 5'd1;
+  assign force_oldest = (ageout_limit != 4'd0) && (passed_count >= ageout_limit);
 
   always_ff @(posedge clk) begin
     if (!rst_n || pick_oldest || ageout_limit == 4'd0) begin
-      force_oldest <= 1'b0;
       passed_count <= '0;
     end else if (oldest_taken) begin
-      force_oldest <= 1'b0;
       passed_count <= '0;
-    end else if (!hold && any_candidate && !force_oldest) begin
-      force_oldest <= passed_next >= {1'b0, ageout_limit};
-      passed_count <= passed_next[3:0];
+    end else if (!hold && any_candidate && passed_count != 4'd15) begin
+      passed_count <= passed_count + 4'd1;
     end
   end
 
