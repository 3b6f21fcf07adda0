diff -ru a/rtl/isq_dispatch.sv b/rtl/isq_dispatch.sv
--- a/rtl/isq_dispatch.sv
+++ b/rtl/isq_dispatch.sv
@@ -89,8 +89,33 @@
     end
   end
 
+  // Throttle the offer by phase
+  logic [1:0] throttle;
+  logic [1:0] phase;
+  logic allow;
+
+  // Clear the phase from the pin, as disp_ready is, so that the first cycle
+  // that can take a group after a reset is phase 0
+  always_ff @(posedge clk) begin
+    if (!rst_n_pin) begin
+      phase <= '0;
+    end else begin
+      phase <= phase + 2'd1;
+    end
+  end
+
+  // Allow the phase of the next cycle under the throttle value
+  always_comb begin
+    case (throttle)
+      2'd0: allow = 1'b1;
+      2'd1: allow = phase != 2'd3;
+      2'd2: allow = !phase[0];
+      default: allow = phase == 2'd0;
+    endcase
+  end
+
   always_ff @(posedge clk) begin
-    disp_ready <= rst_n_pin && room;
+    disp_ready <= rst_n_pin && room && allow;
   end
 
   // Split the group into ops and packets
@@ -256,9 +281,11 @@
 
   // Apply configuration packets in lane order
   settings_t settings_next;
+  logic [1:0] throttle_next;
 
   always_comb begin
     settings_next = settings;
+    throttle_next = throttle;
     for (int k = 0; k < LANES; k++) begin
       if (lane_packet[k]) begin
         case (lane_payload[k][3:0])
@@ -268,6 +295,7 @@
           SETTING_REPLACEMENT: settings_next.replace_fifo = lane_payload[k][4];
           SETTING_HOLDOFF: settings_next.holdoff = lane_payload[k][7:4];
           SETTING_AGEOUT: settings_next.ageout = lane_payload[k][7:4];
+          SETTING_THROTTLE: throttle_next = lane_payload[k][5:4];
           default: ;
         endcase
       end
@@ -277,8 +305,10 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       settings <= SETTINGS_RESET;
+      throttle <= '0;
     end else begin
       settings <= settings_next;
+      throttle <= throttle_next;
     end
   end
 
diff -ru a/rtl/isq_pkg.sv b/rtl/isq_pkg.sv
--- a/rtl/isq_pkg.sv
+++ b/rtl/isq_pkg.sv
@@ -38,6 +38,7 @@
   localparam logic [3:0] SETTING_REPLACEMENT = 4'd3;
   localparam logic [3:0] SETTING_HOLDOFF = 4'd4;
   localparam logic [3:0] SETTING_AGEOUT = 4'd5;
+  localparam logic [3:0] SETTING_THROTTLE = 4'd6;
 
   // Insertion policies
   localparam logic [1:0] INSERT_ALL = 2'd0;
