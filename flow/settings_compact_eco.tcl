# isq flow settings, metal revision of the compact outline

# Release 1.2's settings; the ECO stage places nothing and repairs nothing
source flow/settings_compact.tcl
