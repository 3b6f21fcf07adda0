# Timing repair after the clock tree

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corner_stage {slow fast}

estimate_parasitics -placement
report_corners "after the tree"

# Repair slew and load with the tree in place, then setup and hold at both
# corners together
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization

# Give setup slack beyond the margin back as smaller cells, where a level's
# settings ask for it
if {[info exists ::recover_power_percent]} {
    repair_timing -recover_power $::recover_power_percent -setup_margin $repair_setup_margin
    report_corners "after power recovery"
}
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization

# Legalize the new cells
detailed_placement
check_placement -verbose

# Report the repaired timing
estimate_parasitics -placement
report_corners "after repair"
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10
report_design_area

save_stage
