# ECO on the routed design

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corner_stage {slow fast}
set block [ord::get_db_block]
set stem [file rootname $::env(FLOW_OUTPUT)]
file mkdir $stem

# Worst slack of one corner, setup (max) or hold (min)
proc worst_slack {corner side} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

# Extract the routed wires, time each corner on them and write the reports
proc time_extracted {label suffix} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $::stem/$suffix.spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $::stem/$suffix.spef
    }
    report_corners $label
    log [format "%s: slew violations %d, capacitance %d, fanout %d" $label [sta::max_slew_violation_count] \
        [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $::stem/setup_$suffix.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
        -digits 1 > $::stem/hold_$suffix.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::stem/electrical_$suffix.rpt
}

# Master and placement of a cell
proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

# Pins of a net, by instance and pin name
proc net_terms {net} {
    set terms [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
    foreach bterm [$net getBTerms] {
        lappend terms [list {} [$bterm getName]]
    }
    lsort $terms
}

# Clear a net's wires and mark it for routing
proc clear_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set ::rerouted([$net getName]) 1
}

# Time the routed design
time_extracted "routed" routed
set setup_before [worst_slack slow max]
set hold_before [worst_slack fast min]

# Record the cells and connections ahead of the repair
foreach inst [$block getInsts] {
    set cells_before([$inst getName]) [cell_state $inst]
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        set nets_before([$net getName]) [net_terms $net]
    }
}

# Repair the limits, then each side of timing only where it misses its
# margin. Hold repair on a design that meets the margin still pads the
# narrowest ends, which would turn a clean database into an ECO.
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
if {[worst_slack slow max] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization
}
if {min([worst_slack slow min], [worst_slack fast min]) < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $repair_max_utilization
}

# Legalize the new and resized cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists cells_before($name)] && $cells_before($name) eq [cell_state $inst]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Sort the cells that changed
set changes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    lassign $state master x y
    if {![info exists cells_before($name)]} {
        lappend changes [list inserted $name $master [microns $x] [microns $y]]
    } elseif {[lindex $cells_before($name) 0] ne $master} {
        lappend changes [list resized $name [lindex $cells_before($name) 0] $master]
    } elseif {$cells_before($name) ne $state} {
        lassign $cells_before($name) master_before x_before y_before
        lappend changes [list moved $name $master from [microns $x_before] [microns $y_before] to [microns $x] [microns $y]]
    } else {
        continue
    }
    set changed_cells($name) 1
}
foreach name [lsort [array names cells_before]] {
    if {[$block findInst $name] eq "NULL"} {
        lappend changes [list removed $name [lindex $cells_before($name) 0]]
    }
}

# Clear the wires of every net that is new or whose pins changed or moved
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set terms [net_terms $net]
    set touched [expr {![info exists nets_before($name)] || $nets_before($name) ne $terms}]
    foreach term $terms {
        if {[info exists changed_cells([lindex $term 0])]} { set touched 1 }
    }
    if {$touched} {
        clear_wire $net
    }
}
global_route -end_incremental -congestion_report_file $stem/congestion.rpt

# Route the touched nets. The router can stop on a pin without an access
# point (DRT-1231) on a net that the repair left alone. Clear that net's
# wires as well and route again.
if {[array size rerouted]} {
    for {set attempt 1} {1} {incr attempt} {
        set status [catch {tee -file $stem/detailed_route.log [list detailed_route -output_drc $stem/drc.rpt -verbose 1]} message]
        if {!$status} break
        set channel [open $stem/detailed_route.log r]
        set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
        close $channel
        if {![llength $pins] || $attempt == $eco_route_attempts} {
            fail "detailed route, attempt $attempt: $message"
        }
        foreach {line pin_name} $pins {
            set iterm [$block findITerm $pin_name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                fail "detailed route: no net found at $pin_name"
            }
            log "pin $pin_name has no access point, so [[$iterm getNet] getName] is routed again"
            clear_wire [$iterm getNet]
        }
    }

    # Count the markers and antennas, as the route stage does
    set markers 0
    foreach category [$block getMarkerCategories] {
        incr markers [$category getMarkerCount]
    }
    log "router left $markers markers"
    set antennas [check_antennas -report_file $stem/antenna.rpt]
    log "antenna violations: $antennas"
    if {$antennas > 0} { fail "$antennas antenna violations" }

    time_extracted "after the ECO" eco
}

# List every change beside the database
foreach name [lsort [array names rerouted]] {
    lappend changes [list rerouted $name]
}
set channel [open $stem/changes.log w]
foreach change [lsort -dictionary -index 0 [lsort -dictionary -index 1 $changes]] {
    puts $channel [join $change]
}
if {![llength $changes]} {
    puts $channel "no change"
}
close $channel

set counts {}
foreach kind {inserted removed resized moved rerouted} {
    lappend counts [llength [lsearch -all -index 0 $changes $kind]]
}
log [format "eco: %d cells inserted, %d removed, %d resized, %d moved, %d nets rerouted;\
    slow setup WNS %.1f -> %.1f ps, fast hold WNS %.1f -> %.1f ps" \
    {*}$counts $setup_before [worst_slack slow max] $hold_before [worst_slack fast min]]
if {![llength $changes]} {
    log "eco: no cell or net changed, so the routed database is saved as it was read"
}

save_stage
