# Clock arrivals at the registers and macros

source flow/settings.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set corner $::env(CLOCK_CORNER)
set layout $::env(CLOCK_DB)
set parasitics $::env(CLOCK_SPEF)
set report $::env(CLOCK_REPORT)

proc say {message} {
    puts "clock_insertion: $message"
}

# Read the layout at one corner, with the functional constraints
set constraints constraints/${top_module}_func.sdc
if {[info exists ::env(CLOCK_SDC)]} { set constraints $::env(CLOCK_SDC) }
say "reading $layout and $parasitics at the $corner corner with $constraints"
define_corners $corner
foreach file [corner_liberty_files $corner] {
    read_liberty -corner $corner $file
}
read_db $layout
read_spef $parasitics

# Read the constraints with their driving cells held back
# The router cannot take a driving cell off a port once it is set, and a slew
# assigned to the port leaves the cell's delay in place. Hold the cells back
# instead, time an ideal edge at the clock ports first, and then give the
# ports their cells. The port budgets then pick their reference register
# before the clock port has its driver, which moves no clock arrival.
set driving_cells {}
rename ::set_driving_cell ::constraints_set_driving_cell
proc ::set_driving_cell {args} {
    lappend ::driving_cells $args
}
set status [catch {read_sdc $constraints} message]
rename ::set_driving_cell {}
rename ::constraints_set_driving_cell ::set_driving_cell
if {$status} { error $message }

# Early and late arrival of the rising clock edge at a pin
proc arrival {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Early and late rising slew at a port
proc slew {port} {
    list [get_property $port slew_min_rise] [get_property $port slew_max_rise]
}

# Drive every input but the clock ports
set clock_ports {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        set name [get_full_name $source]
        if {[llength [get_ports -quiet $name]]} { lappend clock_ports $name }
    }
}
set clock_drivers {}
foreach call $driving_cells {
    set clocks {}
    set others {}
    foreach port [lindex $call end] {
        if {[get_full_name $port] in $clock_ports} { lappend clocks $port } else { lappend others $port }
    }
    set options [lrange $call 0 end-1]
    if {[llength $others]} { set_driving_cell {*}$options $others }
    if {[llength $clocks]} { lappend clock_drivers [list {*}$options $clocks] }
}
if {![llength $clock_drivers]} { error "the constraints give the clock ports $clock_ports no driving cell" }
say "held back [llength $clock_drivers] of [llength $driving_cells] driving cell commands for $clock_ports"

# Flip-flops, without the macros and without the clock gates, whose outputs
# are clocks
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [string map {\\ {}} [$inst getName]] }
}
set flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_full_name $cell] in $macros} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {1 in [lmap output $outputs { sta::is_clock $output }]} continue
    dict set flops [get_full_name $cell] $pin
}
say "[dict size $flops] flip-flops"

# Clock pins of the macros
set macro_pins {}
foreach name $macros {
    foreach pin_name $macro_clock_pins {
        set pin [get_pins -quiet $name/$pin_name]
        if {[llength $pin]} { lappend macro_pins $pin }
    }
}
say "[llength $macro_pins] clock pins of [llength $macros] macros"

# Mean early and late arrival over pins
proc mean_arrival {pins} {
    if {![llength $pins]} { error "no pins to take a mean arrival over" }
    set early 0.0
    set late 0.0
    foreach pin $pins {
        lassign [arrival $pin] pin_early pin_late
        set early [expr {$early + $pin_early}]
        set late [expr {$late + $pin_late}]
    }
    list [expr {$early / [llength $pins]}] [expr {$late / [llength $pins]}]
}

# Time an ideal edge at the clock ports
foreach name $clock_ports {
    lassign [slew [get_ports $name]] early late
    if {$early != 0 || $late != 0} {
        error "$name has a slew of $early/$late ps without its driving cell, not an ideal edge"
    }
}
set ideal [list flop [mean_arrival [dict values $flops]] macro [mean_arrival $macro_pins]]
dict for {group times} $ideal {
    lassign $times early late
    say "ideal edge: mean $group arrival early [format %.3f $early] ps, late [format %.3f $late] ps"
}

# Give the clock ports their driving cells
foreach call $clock_drivers {
    set_driving_cell {*}$call
}
foreach name $clock_ports {
    lassign [slew [get_ports $name]] early late
    if {$early <= 0 || $late <= 0} {
        error "$name still has a slew of $early/$late ps after its driving cell was set"
    }
    say "$name slew: 0 ps ideal, early [format %.3f $early] ps and late [format %.3f $late] ps from its driving cell"
}

# Measure the driving cell of the clock port
# The port's own arrival leaves the driver's delay out, because the timer puts
# it on the edge to the port's loads. Read it instead where the capture clock
# path of the worst register check starts, as the timing report does. A setup
# check takes the early clock path there, and a hold check the late one.
set data_pins [all_registers -edge_triggered -data_pins]
set driver {}
foreach check {max min} {
    set path_end [lindex [find_timing_paths -to $data_pins -path_delay $check] 0]
    if {$path_end eq ""} { error "no $check check ends at a register" }
    set source [[$path_end target_clk_path] start_path]
    set port [get_full_name [$source pin]]
    if {![llength [get_ports -quiet $port]] || [$source edge] ne "^"} {
        error "the capture clock path starts at $port [$source edge], not at the rising edge of a port"
    }
    lappend driver [sta::time_sta_ui [$source arrival]]
}
say "driver: early [format %.3f [lindex $driver 0]] ps, late [format %.3f [lindex $driver 1]] ps at $port"

set lines [list [list driver $port {*}$driver]]
dict for {group times} $ideal {
    lappend lines [list ideal $group {*}$times]
}
dict for {name pin} $flops {
    lappend lines [list flop [get_full_name $pin] {*}[arrival $pin]]
}
foreach pin $macro_pins {
    lappend lines [list macro [get_full_name $pin] {*}[arrival $pin]]
}

# Registers that capture the inputs of a port group, or drive its outputs
proc port_registers {group direction pattern} {
    global flops lines
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {$direction eq "input"} {
        set cells [get_fanout -from $ports -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $ports -startpoints_only -only_cells]
    }
    set count 0
    foreach cell $cells {
        set name [get_full_name $cell]
        if {![dict exists $flops $name]} continue
        set pin [dict get $flops $name]
        lappend lines [list $group [get_full_name $pin] {*}[arrival $pin]]
        incr count
    }
    say "$group: $count registers on [llength $ports] ports"
}
port_registers dispatch input disp_*
port_registers writeback input wb_*
port_registers issue output iss_*
port_registers scan_out output scan_out*

# Write one line for each pin, and the count at the end
set channel [open $report w]
puts $channel "corner $corner"
puts $channel "mode func"
puts $channel "layout $layout"
puts $channel "constraints $constraints"
foreach line $lines {
    lassign $line group pin early late
    puts $channel [format "%s %s %.3f %.3f" $group $pin $early $late]
}
puts $channel "end [llength $lines]"
close $channel
say "wrote $report"
