# isq flow procedures

if {[info exists ::env(FLOW_SETTINGS)]} {
    source $::env(FLOW_SETTINGS)
} else {
    source flow/settings.tcl
}

proc log {message} {
    puts "flow: $message"
}

proc fail {message} {
    puts "flow: FAIL: $message"
    exit 1
}

proc read_physical_views {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
}

proc read_libraries {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
}

# Apply the kit's wire values, less the lines that name removed layers. The
# reduced technology LEF lacks those layers, so the lines would fail.
proc set_wire_values {} {
    set channel [open $::rc_script r]
    foreach line [split [read $channel] \n] {
        set named 0
        foreach layer $::removed_layers {
            if {[regexp "\\m$layer\\M" $line]} { set named 1 }
        }
        if {!$named && [string trim $line] ne ""} {
            uplevel #0 $line
        }
    }
    close $channel
}

# Read the constraints so that a query that matches nothing is an error, not
# a warning. A constraint that matches nothing then stops the stage.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::loose_QUERY {*}$args]
            if {![llength $found]} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set status [catch {read_sdc $file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$status} {
        fail "constraints $file: $message"
    }
}

# Source the level's hook, if it names one, once the design is read
proc run_hook {} {
    if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
        log "hook $::env(FLOW_HOOK)"
        uplevel #0 [list source $::env(FLOW_HOOK)]
    }
}

proc open_stage {} {
    set input $::env(FLOW_INPUT)
    log "stage $::env(FLOW_STAGE) from $input"
    read_libraries
    if {[file extension $input] eq ".odb"} {
        read_db $input
    } else {
        read_physical_views
        read_verilog $input
        link_design $::top_module
    }
    read_constraints $::flow_sdc
    set_wire_values
    set_dont_use $::dont_use_cells
    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_layers -clock $::clock_layers
    }
    run_hook
}

proc save_stage {} {
    set output $::env(FLOW_OUTPUT)
    file mkdir [file dirname $output]
    write_db $output
    log "saved $output"
}

# Area of a master in square microns
proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc microns {value} {
    expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

proc dbu {value} {
    expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

# Instance name as the RTL writes it, without the netlist's escapes
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# Instances of a block master whose names match a pattern
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] && [$master getName] eq $master_name && [regexp "^$pattern\$" [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}
