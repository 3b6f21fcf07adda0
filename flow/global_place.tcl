# Global placement

source flow/common.tcl
open_stage
set block [ord::get_db_block]

# Buffer the ports, then place for timing and routability
buffer_ports -buffer_cell $port_buffer_cell
global_placement -timing_driven -routability_driven -density $place_density

# Check that every endpoint and port is timed
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    fail "constraints leave endpoints or ports untimed"
}

# Check that the macros are fixed, inside the core and apart
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro [plain_name $inst] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [plain_name $inst] leaves the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macros [plain_name $inst] and [plain_name $other] overlap"
        }
    }
}

# Check that every cell has both supplies and that each net is one grid. The
# cells are not on their rows yet, so the grid is checked without them.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "[plain_name $inst]/[[$iterm getMTerm] getName] has no supply net"
        }
    }
}
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -floorplanning} message]} { fail "$net_name grid: $message" }
}
log "checks passed: constraints, [llength $macros] macros, supplies"

# Write the netlist for the equivalence check, and the DEF for early sign-off
write_verilog [file rootname $::env(FLOW_OUTPUT)].v
write_def [file rootname $::env(FLOW_OUTPUT)].def

save_stage
