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
read_sdc $constraints

# Early and late arrival of the rising clock edge at a pin
proc arrival {pin} {
    list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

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
dict for {name pin} $flops {
    lappend lines [list flop [get_full_name $pin] {*}[arrival $pin]]
}

# Clock pins of the macros
set count 0
foreach name $macros {
    foreach pin_name $macro_clock_pins {
        set pin [get_pins -quiet $name/$pin_name]
        if {![llength $pin]} continue
        lappend lines [list macro [get_full_name $pin] {*}[arrival $pin]]
        incr count
    }
}
say "$count clock pins of [llength $macros] macros"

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
