# Worst path of every failing endpoint

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set corner $::env(PATHS_CORNER)
set mode $::env(PATHS_MODE)
set sdc $::env(PATHS_SDC)
set parasitics $::env(PATHS_SPEF)
set table $::env(PATHS_TABLE)
set limit_ps [expr {[info exists ::env(PATHS_SLACK_PS)] ? $::env(PATHS_SLACK_PS) : 0}]

proc say {message} {
    puts "paths: $message"
}

# Read the layout at one corner, with one mode's constraints
say "reading $::env(FLOW_INPUT) and $parasitics at the $corner corner, mode $mode ($sdc)"
define_corners $corner
foreach file [corner_liberty_files $corner] {
    read_liberty -corner $corner $file
}
read_db $::env(FLOW_INPUT)
read_constraints $sdc
set_wire_values
read_spef $parasitics

# Clock pin of a register or macro at the start of a path, if it has one
proc launch_clock_pin {pin} {
    if {[get_property $pin is_port]} {
        return {}
    }
    set cell [get_property $pin instance]
    set clocks [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
    if {[llength $clocks] == 1} {
        return $clocks
    }
    # A macro has a read and a write clock, and its outputs leave the read clock
    foreach clock $clocks {
        if {[get_property $clock lib_pin_name] eq "rclk"} {
            return $clock
        }
    }
    return [lindex $clocks 0]
}

# Flavour of a cell, from its master's name
proc flavour {master} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
        return [dict get {SL slvt L lvt R rvt} $suffix]
    }
    return macro
}

# One line for each endpoint under the limit: its slack, the clock arrivals at
# both registers, and where the data path spends its time
proc write_paths {channel check side} {
    global corner mode limit_ps
    set limit [expr {$limit_ps * 1e-12}]
    set path_ends [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $limit]
    set arrival_property [dict get {max arrival_max_rise min arrival_min_rise} $side]
    foreach path_end $path_ends {
        set points [$path_end points]
        set start_pin [[lindex $points 0] pin]
        set end_pin [[lindex $points end] pin]
        set clock_pin [launch_clock_pin $start_pin]
        if {$clock_pin eq {}} {
            set launch port
            set launch_ps 0.0
        } else {
            set launch [get_full_name $clock_pin]
            set launch_ps [get_property $clock_pin $arrival_property]
        }
        set capture_path [$path_end target_clk_path]
        if {$capture_path eq "NULL"} {
            set capture port
            set capture_ps 0.0
        } else {
            set capture [get_full_name [$capture_path pin]]
            set capture_ps [expr {[$capture_path arrival] * 1e12}]
        }

        # Split the data path into cell delays by flavour and wire delays
        set spent [dict create slvt 0.0 lvt 0.0 rvt 0.0 macro 0.0 wire 0.0 launch 0.0]
        set cells {}
        set first_ps [expr {[[lindex $points 0] arrival] * 1e12}]
        if {$clock_pin ne {}} {
            dict set spent launch [expr {$first_ps - $launch_ps}]
        }
        set previous_pin $start_pin
        set previous_ps $first_ps
        foreach point [lrange $points 1 end] {
            set pin [$point pin]
            set point_ps [expr {[$point arrival] * 1e12}]
            set step [expr {$point_ps - $previous_ps}]
            if {![get_property $pin is_port] && ![get_property $previous_pin is_port]
                && [get_property $pin instance] eq [get_property $previous_pin instance]} {
                set master [get_property [get_property $pin instance] ref_name]
                dict set spent [flavour $master] [expr {[dict get $spent [flavour $master]] + $step}]
                lappend cells [format "%s:%.1f" $master $step]
            } else {
                dict set spent wire [expr {[dict get $spent wire] + $step}]
            }
            set previous_pin $pin
            set previous_ps $point_ps
        }
        if {$clock_pin ne {}} {
            set start_master [get_property [get_property $start_pin instance] ref_name]
            set cells [linsert $cells 0 [format "%s:%.1f" $start_master [dict get $spent launch]]]
        }
        puts $channel [join [list $corner $mode $check [format %.2f [expr {[$path_end slack] * 1e12}]] \
            [get_full_name $start_pin] [get_full_name $end_pin] $launch [format %.2f $launch_ps] \
            $capture [format %.2f $capture_ps] {*}[lmap kind {launch slvt lvt rvt macro wire} {
                format %.1f [dict get $spent $kind] }] [llength $cells] [join $cells " "]] \t]
    }
    say "$check: [llength $path_ends] endpoints under $limit_ps ps"
}

file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join {corner mode check slack_ps start end launch_pin launch_ps capture_pin capture_ps \
    launch_to_output_ps slvt_ps lvt_ps rvt_ps macro_ps wire_ps cell_count cells} \t]
write_paths $channel setup max
write_paths $channel hold min
close $channel
say "wrote $table"
