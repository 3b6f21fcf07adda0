# isq flow settings, speed grade 7500

# Release 1.0's settings, then the grade's changes
source flow/settings.tcl

# Design
set flow_sdc constraints/isq_7500_flow.sdc

# Hand-off views
set view_sdc constraints/isq_7500_func.sdc
