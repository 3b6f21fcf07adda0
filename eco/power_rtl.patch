diff -ru a/rtl/isq.sv b/rtl/isq.sv
--- a/rtl/isq.sv
+++ b/rtl/isq.sv
@@ -157,6 +157,7 @@
   isq_status u_status (
     .clk(clk),
     .rst_n(rst_q),
+    .scan_en(scan_en),
     .lookup_tag(lookup_tag),
     .lookup_ready(status_ready),
     .set_valid(result_valid),
diff -ru a/rtl/isq_queue.sv b/rtl/isq_queue.sv
--- a/rtl/isq_queue.sv
+++ b/rtl/isq_queue.sv
@@ -214,10 +214,17 @@
   assign hold_done = hold && select_now;
 
   // Keep the op that reads one bank twice
-  always_ff @(posedge clk) begin
-    if (enter_hold) begin
-      held <= oldest;
-    end
+  logic held_clk;
+
+  isq_clock_gate u_held_gate (
+    .clk(clk),
+    .enable(enter_hold),
+    .scan_en(scan_en),
+    .gated_clk(held_clk)
+  );
+
+  always_ff @(posedge held_clk) begin
+    held <= oldest;
   end
 
   // Count cycles in which the oldest candidate is passed over
@@ -401,7 +408,18 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    // Clock the state of a held entry only
+    // An idle entry's state is never read, and allocation writes all of it.
+    logic state_clk;
+
+    isq_clock_gate u_state_gate (
+      .clk(clk),
+      .enable(alloc_onehot[i] || valid_q),
+      .scan_en(scan_en),
+      .gated_clk(state_clk)
+    );
+
+    always_ff @(posedge state_clk) begin
       inflight_q <= !alloc_onehot[i] && ((inflight_q && !in_read[i]) || (select_now && chosen[i]));
       if (alloc_onehot[i]) begin
         holdoff_q <= '0;
diff -ru a/rtl/isq_status.sv b/rtl/isq_status.sv
--- a/rtl/isq_status.sv
+++ b/rtl/isq_status.sv
@@ -5,6 +5,7 @@
 (
   input  logic clk,
   input  logic rst_n,
+  input  logic scan_en,
 
   // Lookups at D1
   input  tag_t [2*LANES-1:0] lookup_tag,
@@ -28,18 +29,42 @@
     end
   end
 
-  // Clear on dispatch ahead of a set on writeback
-  always_ff @(posedge clk) begin
-    for (int b = 0; b < PORTS; b++) begin
-      for (int w = 0; w < WORDS; w++) begin
-        if (!rst_n) begin
-          ready[b][w] <= 1'b1;
-        end else if (clear_valid[b] && clear_word[b] == word_t'(w)) begin
-          ready[b][w] <= 1'b0;
-        end else if (set_valid[b] && set_word[b] == word_t'(w)) begin
-          ready[b][w] <= 1'b1;
+  // Clock each group of eight words only when it changes
+  // The registered reset opens every gate, so that the reset still sets every bit.
+  localparam int GROUPS = WORDS / 8;
+
+  for (genvar b = 0; b < PORTS; b++) begin : g_bank
+    for (genvar g = 0; g < GROUPS; g++) begin : g_group
+      logic group_clk;
+      logic group_write;
+
+      assign group_write = !rst_n
+          || (clear_valid[b] && clear_word[b][WORD_WIDTH-1:3] == (WORD_WIDTH-3)'(g))
+          || (set_valid[b] && set_word[b][WORD_WIDTH-1:3] == (WORD_WIDTH-3)'(g));
+
+      isq_clock_gate u_group_gate (
+        .clk(clk),
+        .enable(group_write),
+        .scan_en(scan_en),
+        .gated_clk(group_clk)
+      );
+
+      // Clear on dispatch ahead of a set on writeback
+      logic [7:0] group_ready;
+
+      always_ff @(posedge group_clk) begin
+        for (int k = 0; k < 8; k++) begin
+          if (!rst_n) begin
+            group_ready[k] <= 1'b1;
+          end else if (clear_valid[b] && clear_word[b] == word_t'(8 * g + k)) begin
+            group_ready[k] <= 1'b0;
+          end else if (set_valid[b] && set_word[b] == word_t'(8 * g + k)) begin
+            group_ready[k] <= 1'b1;
+          end
         end
       end
+
+      assign ready[b][8*g+7:8*g] = group_ready;
     end
   end
 
