# Placement repair and legalization

source flow/common.tcl
open_stage
set block [ord::get_db_block]

# Repair slew, load and fanout on the placed wires
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Legalize onto the rows
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every cell now sits on the grid
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} { fail "$net_name grid: $message" }
}

# Report the placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Write the netlist, and the DEF for sign-off and the pictures
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
write_def [file rootname $::env(FLOW_OUTPUT)].def

save_stage
