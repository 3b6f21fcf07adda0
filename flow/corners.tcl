# Timing corners

# Liberty files of one corner: the kit's cells, then the macros
proc corner_liberty_files {corner} {
    global platform_dir corner_kit_names corner_library_dates macro_masters
    set kit_name [dict get $corner_kit_names $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
        dict for {group date} $corner_library_dates {
            lappend files [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_${kit_name}_nldm_$date]
        }
    }
    foreach master $macro_masters {
        lappend files [file join $platform_dir lib NLDM $master.lib]
    }
    return $files
}

# Open a stage's database with the libraries of several corners
proc open_corner_stage {corners} {
    set input $::env(FLOW_INPUT)
    log "stage $::env(FLOW_STAGE) from $input at the corners [join $corners {, }]"
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [corner_liberty_files $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_db $input
    read_constraints $::flow_sdc
    set_wire_values
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    run_hook
}

# Log the worst and total slack of each corner, setup and hold
proc report_corners {label} {
    foreach scene [sta::scenes] {
        set figures {}
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend figures [format "%s WNS %.1f TNS %.1f" [dict get {max setup min hold} $side] $worst $total]
        }
        log "$label, [$scene name]: [join $figures {, }]"
    }
    log "$label: endpoints failing setup [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}
