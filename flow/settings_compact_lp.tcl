# isq flow settings, power recovery of the compact outline

# Release 1.2's settings, then the level's changes
source flow/settings_compact.tcl
