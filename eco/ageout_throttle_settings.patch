diff -ru a/flow/settings_compact_eco.tcl b/flow/settings_compact_eco.tcl
--- a/flow/settings_compact_eco.tcl
+++ b/flow/settings_compact_eco.tcl
@@ -3,5 +3,8 @@
 # Release 1.2's settings; the ECO stage places nothing and repairs nothing
 source flow/settings_compact.tcl
 
-# Passes that move each patch gate towards its drivers and loads, none in release 1.3
-set throttle_gate_passes 0
+# Passes that move each patch gate towards its drivers and loads. Release
+# 1.2.1 places the four lanes' registers along the west edge, so the
+# throttle's cones span the edge, and gates taken in order from the leaves
+# miss setup by up to 163 ps without them.
+set throttle_gate_passes 3
