# isq flow settings, metal revision of the compact outline

# Release 1.2's settings; the ECO stage places nothing and repairs nothing
source flow/settings_compact.tcl

# Passes that move each patch gate towards its drivers and loads, none in release 1.3
set throttle_gate_passes 0
