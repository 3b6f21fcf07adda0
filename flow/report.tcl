# Placement timing and congestion

source flow/common.tcl
open_stage
set reports [file rootname $::env(FLOW_OUTPUT)]
file mkdir $reports

# Time the placed design with estimated wires and an ideal clock
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format end -digits 1 > $reports/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
with_output_to_variable worst { report_worst_slack -max -digits 1 }
with_output_to_variable total { report_tns -digits 1 }
with_output_to_variable hold { report_worst_slack -min -digits 1 }
log "setup [string trim $worst], [string trim $total]; hold [string trim $hold]"
log "endpoints failing setup: [sta::endpoint_violation_count max] of [sta::endpoint_count]"

# Count the SLVT cells, which may be at most a quarter of all cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_cell} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
log [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

# Route globally to see the congestion. The log holds the usage of each
# layer, and the report file the overflowing gcells, if there are any.
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
log "global route done, see the log for the usage of each layer"
