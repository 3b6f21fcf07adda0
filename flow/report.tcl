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

# Report the cell density of each region: west of the macro column, the
# column itself, and the strip east of it
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $macro_halo halo_x halo_y
set column_west [$core xMax]
set column_east [$core xMin]
set keepout 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [$box xMin] - [dbu $halo_x])}]
    set column_east [expr {max($column_east, [$box xMax] + [dbu $halo_x])}]
    set keepout [expr {$keepout + [microns [expr {[$box dx] + 2 * [dbu $halo_x]}]] * [microns [expr {[$box dy] + 2 * [dbu $halo_y]}]]}]
}
set core_height [microns [$core dy]]
set regions [list west [$core xMin] $column_west macros $column_west $column_east east $column_east [$core xMax]]
set used [dict create west 0.0 macros 0.0 east 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach {name low high} $regions {
        if {$centre >= $low && $centre < $high} { dict set used $name [expr {[dict get $used $name] + [master_area $master]}] }
    }
}
foreach {name low high} $regions {
    set free [expr {[microns [expr {$high - $low}]] * $core_height - ($name eq "macros" ? $keepout : 0.0)}]
    log [format "region %-6s %7.2f um wide: cells %8.1f um2 in %8.1f um2 free, density %.3f" \
        $name [microns [expr {$high - $low}]] [dict get $used $name] $free [expr {[dict get $used $name] / $free}]]
}

# Route globally to see the congestion. The log holds the usage of each
# layer, and the report file the overflowing gcells, if there are any.
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
log "global route done, see the log for the usage of each layer"

# Report the fullest gcell of each layer, and how many run past 90% and 100%
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set worst 0.0
    set where {0 0}
    set full 0
    set over 0
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set capacity [$grid getCapacity $layer $i $j]
            if {$capacity <= 0} continue
            set share [expr {[$grid getUsage $layer $i $j] / $capacity}]
            if {$share > 0.9} { incr full }
            if {$share > 1.0} { incr over }
            if {$share > $worst} {
                set worst $share
                set where [list [lindex $xs $i] [lindex $ys $j]]
            }
        }
    }
    log [format "gcells %s: fullest %.0f%% at (%.1f, %.1f) um, %d over 90%%, %d over 100%%" \
        $layer_name [expr {100 * $worst}] [microns [lindex $where 0]] [microns [lindex $where 1]] $full $over]
}

