# Global routing

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corner_stage {slow fast}
set reports [file rootname $::env(FLOW_OUTPUT)]
file mkdir $reports

# Route, stopping on any overflow
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "first global route"

# Repair on the routed wires, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
if {[info exists ::recover_power_percent]} {
    repair_timing -recover_power $::recover_power_percent -setup_margin $repair_setup_margin
}
repair_timing -hold -hold_margin $repair_hold_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion.rpt

# Judge the route
estimate_parasitics -global_routing
report_corners "global route"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    -digits 1 > $reports/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_wire_length -summary -global_route
report_design_area

set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [tcl::mathfunc::min {*}[lmap scene [sta::scenes] { sta::time_sta_ui [sta::worst_slack_scene $scene min] }]]
if {$setup < $route_setup_floor} {
    fail [format "setup %.1f ps at the slow corner is below the floor of %s ps" $setup $route_setup_floor]
}
if {$hold < $route_hold_floor} {
    fail [format "hold %.1f ps is below the floor of %s ps" $hold $route_hold_floor]
}
log [format "global route accepted: no overflow, slow setup %.1f ps, hold %.1f ps" $setup $hold]

save_stage
