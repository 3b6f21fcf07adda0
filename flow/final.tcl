# Fill, final layout and extraction

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corner_stage {slow fast}
set block [ord::get_db_block]
set stem [file rootname $::env(FLOW_OUTPUT)]
file mkdir $stem

# Fill every gap in the rows, then tie the fillers to the rails
filler_placement $fill_cells
global_connect
check_placement -verbose
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} { fail "$net_name grid: $message" }
}

# Count the cells and the area
set counts [dict create cells 0 fillers 0 taps 0 macros 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr counts macros
    } elseif {$name in $fill_cells} {
        dict incr counts fillers
    } elseif {$name eq $tap_cell} {
        dict incr counts taps
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + [master_area $master]}]
    }
}
log [format "%d cells (%.1f um2), %d taps, %d fillers, %d macros" \
    [dict get $counts cells] $cell_area [dict get $counts taps] [dict get $counts fillers] [dict get $counts macros]]
report_design_area

# Write the layout before extraction, which drops the router's patches
write_def $stem.def
write_verilog -remove_cells $fill_cells $stem.v
save_stage

# Extract and time each corner on the extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $stem.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $stem.spef
}
report_corners "extracted"
report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded -digits 1 > $stem/setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded -digits 1 > $stem/hold.rpt
report_checks -path_delay min -corner slow -group_path_count 10 -digits 1 > $stem/hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem/electrical.rpt
report_clock_skew
report_clock_latency
