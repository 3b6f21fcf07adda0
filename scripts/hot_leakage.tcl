# Leakage at the slow corner on the workload

# Read an environment setting
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "environment variable $name is not set"
    }
    return $default
}

# Refuse a missing input
proc need_file {path} {
    if {![file isfile $path]} {
        error "missing file $path"
    }
    return $path
}

# Print progress
proc note {message} {
    puts "hot_leakage: $message"
    flush stdout
}

if {[catch {
    set started [clock seconds]
    set corner [setting HOT_CORNER SS]
    set report_path [setting HOT_REPORT]
    set spef_path [need_file [setting HOT_SPEF]]
    set activity_path [need_file [setting HOT_ACTIVITY]]
    set library_dir [setting HOT_LIBRARY_DIR [setting FLOW_HOME]/platforms/asap7/lib/NLDM]

    # Read the standard cells of every threshold flavour
    suppress_message STA 1212
    set libraries {}
    foreach flavour {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set found [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]
            if {[llength $found] != 1} {
                error "expected one $group $flavour $corner library in $library_dir, found [llength $found]"
            }
            note "reading [file tail [lindex $found 0]]"
            read_liberty [lindex $found 0]
            lappend libraries [lindex $found 0]
        }
    }
    set standard_cells [lmap cell [get_lib_cells */*] { get_name $cell }]

    # Read the macro views
    # The register files have only a typical view, so their leakage here is the typical figure.
    # It is the same on every layout with these macros, and cancels in a comparison of layouts.
    # The timer carries activity only along arcs that it can follow, and the clock-to-data arc of
    # a read port is not one, so the logic behind the macros would lose the workload's activity.
    # Each view is therefore read from a copy whose read arcs are combinational.
    set macro_libraries [setting HOT_MACRO_LIBS]
    set view_dir [file rootname $report_path]_views
    file mkdir $view_dir
    foreach path $macro_libraries {
        set handle [open [need_file $path]]
        set lines [split [read $handle] \n]
        close $handle
        set output_pin 0
        set changed 0
        set copy {}
        foreach line $lines {
            if {[regexp {^\s*(pin|bus)\s*\(} $line]} {
                set output_pin 0
            } elseif {[regexp {^\s*direction\s*:\s*output\s*;} $line]} {
                set output_pin 1
            } elseif {$output_pin && [regsub {timing_type\s*:\s*rising_edge} $line {timing_type : combinational} line]} {
                incr changed
            }
            lappend copy $line
        }
        set view $view_dir/[file tail $path]
        set handle [open $view w]
        puts -nonewline $handle [join $copy \n]
        close $handle
        note "reading [file tail $path], $changed read arcs made combinational"
        read_liberty $view
    }
    set macro_cells {}
    foreach cell [get_lib_cells */*] {
        if {[get_name $cell] ni $standard_cells} {
            dict set macro_cells [get_name $cell] 1
        }
    }
    if {[dict size $macro_cells] == 0} {
        error "no macro cells in $macro_libraries"
    }

    # Read the layout
    if {[info exists ::env(HOT_DB)] && $::env(HOT_DB) ne ""} {
        note "reading $::env(HOT_DB)"
        read_db [need_file $::env(HOT_DB)]
    } else {
        foreach path [setting HOT_LEFS] {
            note "reading [file tail $path]"
            read_lef [need_file $path]
        }
        note "reading [setting HOT_DEF]"
        read_def [need_file [setting HOT_DEF]]
    }
    if {[[ord::get_db] hasHierarchy]} {
        error "the layout keeps its hierarchy, so its names do not match the flat parasitics"
    }

    # Read the parasitics
    set handle [open $spef_path]
    set header [read $handle 4096]
    close $handle
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider] || $divider ne "/"} {
        error "$spef_path must use / as its hierarchy divider"
    }
    note "reading [file tail $spef_path]"
    read_spef $spef_path
    set annotation [sta::redirect_string_begin; report_parasitic_annotation; sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "cannot read the parasitic annotation report: $annotation"
    }
    note "$unannotated nets without parasitics"
    if {$unannotated > 0} {
        set listing [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
        note "for example [lrange [split [string trim $listing] \n] 0 8]"
    }

    # Apply the workload activity
    # No clock is defined, so that every clock pin keeps its annotated toggle rate. With a clock
    # the timer gives every pin of the clock network the ideal clock's rate, gated branches too.
    if {[info exists ::env(HOT_SDC)]} {
        foreach path $::env(HOT_SDC) {
            note "reading [file tail $path]"
            source [need_file $path]
        }
    }
    namespace eval ::so {}
    note "applying [file tail $activity_path]"
    source $activity_path

    # Sum leakage by cell kind and check the activity of every pin
    set sums [dict create stdcell 0.0 macro 0.0 RVT 0.0 LVT 0.0 SLVT 0.0]
    set counts [dict create stdcell 0 macro 0 RVT 0 LVT 0 SLVT 0 physical 0]
    set annotated 0
    set missed {}
    foreach inst [sta::network_leaf_instances] {
        set cell [get_property $inst ref_name]
        if {[$inst liberty_cell] eq "NULL"} {
            if {![regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
                error "cell $cell of [get_full_name $inst] has no Liberty view"
            }
            dict incr counts physical
            continue
        }
        set leakage [lindex [sta::instance_power $inst [sta::cmd_scene]] 2]
        if {[dict exists $macro_cells $cell]} {
            set kind macro
        } else {
            set kind stdcell
            if {![regexp {_ASAP7_75t_(R|L|SL)$} $cell -> suffix]} {
                error "cell $cell of [get_full_name $inst] has no threshold flavour suffix"
            }
            set flavour [dict get {R RVT L LVT SL SLVT} $suffix]
            dict set sums $flavour [expr {[dict get $sums $flavour] + $leakage}]
            dict incr counts $flavour
        }
        dict set sums $kind [expr {[dict get $sums $kind] + $leakage}]
        dict incr counts $kind
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
                continue
            }
            if {[lindex [get_property $pin activity] 2] eq "user"} {
                incr annotated
            } else {
                lappend missed [get_full_name $pin]
            }
        }
    }
    note "$annotated pins take the workload activity, [llength $missed] do not"
    if {$annotated == 0 || [llength $missed] > 0} {
        error "[llength $missed] connected pins have no workload activity, for example [lrange $missed 0 4]"
    }

    # Report the corner's power
    set summary [sta::redirect_string_begin; report_power -digits 6; sta::redirect_string_end]
    set stdcell_mw [expr {1e3 * [dict get $sums stdcell]}]
    set macro_mw [expr {1e3 * [dict get $sums macro]}]
    set total_mw [expr {$stdcell_mw + $macro_mw}]
    set lines {}
    lappend lines "corner $corner, libraries [join [lmap path $libraries { file tail $path }] { }]"
    lappend lines "macro views [join $macro_libraries { }] (typical leakage)"
    lappend lines "parasitics $spef_path, $unannotated nets without parasitics"
    lappend lines "activity $activity_path, $annotated pins annotated"
    lappend lines "instances: [dict get $counts stdcell] standard cells, [dict get $counts macro] macros,\
        [dict get $counts physical] fill and tap cells"
    lappend lines [format "HOT_LEAKAGE_MW total %.6f stdcell %.6f macro %.6f" $total_mw $stdcell_mw $macro_mw]
    lappend lines [format "HOT_LEAKAGE_FLAVOUR_MW RVT %.6f LVT %.6f SLVT %.6f" \
        [expr {1e3 * [dict get $sums RVT]}] [expr {1e3 * [dict get $sums LVT]}] [expr {1e3 * [dict get $sums SLVT]}]]
    lappend lines "HOT_LEAKAGE_FLAVOUR_CELLS RVT [dict get $counts RVT] LVT [dict get $counts LVT] SLVT [dict get $counts SLVT]"
    lappend lines "" "report_power at $corner on the workload activity" $summary
    set handle [open $report_path w]
    puts $handle [join $lines \n]
    close $handle
    puts [join $lines \n]
    note "wrote $report_path in [expr {[clock seconds] - $started}] s"
} message]} {
    puts "hot_leakage: ERROR $message"
    exit 1
}
