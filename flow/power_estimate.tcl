# Power estimate on the workload

source flow/common.tcl
source flow/corners.tcl

set input $::env(FLOW_INPUT)
set activity_file $::env(ESTIMATE_ACTIVITY)
set report_file $::env(ESTIMATE_REPORT)
log "power estimate of $input at the typical corner"

# Read the typical cells and the macros' power views
foreach file [corner_liberty_files typical] {
    if {[lsearch -exact $::macro_masters [file rootname [file tail $file]]] < 0} {
        read_liberty $file
    }
}
foreach file $::env(ESTIMATE_MACRO_LIBS) {
    read_liberty $file
}
read_db $input
read_constraints $::flow_sdc

# Time the tree once it is built
set block [ord::get_db_block]
set clock_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]]} { incr clock_buffers }
}
if {$clock_buffers} {
    set_propagated_clock [all_clocks]
}

# Estimate the wires, or read them
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
    read_spef $::env(ESTIMATE_SPEF)
    set wires "extracted"
} else {
    set_wire_values
    set_wire_rc -clock -layer $::clock_wire_layer
    estimate_parasitics -placement
    set wires "estimated at placement"
}

# Take the workload's activity at the registers and the ports
# Logic cells are named by number, so their names say nothing across
# netlists. Only register outputs and ports are set; the clock comes from the
# port through the tree and the gates, and the logic is propagated.
set period [expr {[get_property [get_clocks clk] period] * 1e-12}]

# Match registers by name without the mapping's suffix, which synthesis
# chooses anew for each netlist
foreach inst [get_cells -quiet *] {
    set name [get_full_name $inst]
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} $name -> stem]} {
        set register($stem) $inst
    }
}
set channel [open $activity_file r]
set pins 0
set ports 0
set unread 0
while {[gets $channel line] >= 0} {
    if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
        if {[string match "set *" $line]} { incr unread }
        continue
    }
    set name [string map {\\ {}} $name]
    if {![string match *.* $name]} {
        if {$name eq "clk"} continue
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            set_power_activity -input_ports $port -activity [expr {$density * $period}] -duty $duty
            incr ports
        }
        continue
    }
    if {![regexp {^(.*)\$_[A-Z0-9_]+_\.(QN|Q)$} $name -> stem pin_name]} continue
    if {![info exists register($stem)]} continue
    set pin [get_pins -quiet -of_objects $register($stem) -filter "name == $pin_name"]
    if {[llength $pin] == 1} {
        set_power_activity -pins $pin -activity [expr {$density * $period}] -duty $duty
        incr pins
    }
}
close $channel
if {$unread} { fail "$unread activity lines not read" }
if {!$pins || !$ports} { fail "no activity taken from $activity_file" }
log "activity set on $pins register outputs and $ports ports, wires $wires"

# Sum the power by class of cell
set classes {clock_buffer clock_gate flop hold_buffer repair_buffer logic macro}
foreach class $classes {
    foreach part {internal switching leakage} { set sum($class,$part) 0.0 }
}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {[string match fakeregfile* $cell]} {
        set class macro
    } elseif {[string match ICG* $cell]} {
        set class clock_gate
    } elseif {[string match clkbuf* $name] || [string match macro_clock_buffer* $name]} {
        set class clock_buffer
    } elseif {[regexp {^(SDF|DFF)} $cell]} {
        set class flop
    } elseif {[string match hold* $name]} {
        set class hold_buffer
    } elseif {[regexp {^(rebuffer|remap|input|output|load_slew|split|wire|max_)} $name]} {
        set class repair_buffer
    } elseif {[regexp {^(FILL|TAP|DECAP)} $cell]} {
        continue
    } else {
        set class logic
    }
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set sum($class,internal) [expr {$sum($class,internal) + $internal}]
    set sum($class,switching) [expr {$sum($class,switching) + $switching}]
    set sum($class,leakage) [expr {$sum($class,leakage) + $leakage}]
}

# Write the report
set out [open $report_file w]
puts $out "class internal_mw switching_mw leakage_mw total_mw"
set logic_total 0.0
foreach class $classes {
    set total [expr {$sum($class,internal) + $sum($class,switching) + $sum($class,leakage)}]
    if {$class ne "macro"} { set logic_total [expr {$logic_total + $total}] }
    puts $out [format "%s %.3f %.3f %.3f %.3f" $class [expr {$sum($class,internal) * 1e3}] \
        [expr {$sum($class,switching) * 1e3}] [expr {$sum($class,leakage) * 1e3}] [expr {$total * 1e3}]]
}
puts $out [format "cells_total - - - %.3f" [expr {$logic_total * 1e3}]]
close $out
log [format "estimate: %.3f mW in cells other than macros (%s)" [expr {$logic_total * 1e3}] $report_file]
report_power
