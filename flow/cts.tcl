# Clock tree

source flow/common.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Take the macro clock pins off the clock net. Left on it, the tree builder
# gives the twelve macros a tree of their own, clocked well apart from the
# registers, which costs hold buffers at every macro input.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name $macro_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "[plain_name $inst]/$pin_name has no clock net" }
        dict lappend macro_clocks $inst $iterm
        $iterm disconnect
    }
}
log "took [expr {2 * [dict size $macro_clocks]}] clock pins of [dict size $macro_clocks] macros off the clock net"

# Estimate clock wires on M5. The kit's estimate for clock wires is 51 ohm/um
# against 19 on M5, which would make the tree deeper than it needs to be.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the slew that the tree aims at from a level's settings, if it gives one
set slew_options {}
if {[info exists ::clock_max_slew]} {
    set slew_options [list -max_slew $::clock_max_slew]
}

# Build the tree
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_sink_slew $clock_max_sink_slew -max_skew $clock_max_skew {*}$slew_options

# Trace a clock net up to the clock port or to a clock gate
proc clock_source {net} {
    while 1 {
        if {[llength [$net getBTerms]]} { return port }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return none }
        set master [[$driver getInst] getMaster]
        if {[string match ICG* [$master getName]]} { return gate }
        set input {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend input [$iterm getNet] }
        }
        if {[llength $input] != 1} { return none }
        set net [lindex $input 0]
    }
}

# Find the leaf buffers of the free-running tree
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ni $clock_buffers} continue
    set drives_registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            set drives_registers 1
            break
        }
    }
    if {!$drives_registers} continue
    set input [[$inst findITerm A] getNet]
    if {[clock_source $input] ne "port"} continue
    lappend leaves $inst
}
if {![llength $leaves]} { fail "the tree has no leaf buffer on the free-running clock" }
log "free-running tree has [llength $leaves] leaf buffers"

# Hang each macro on the register tree. A buffer of its own drives both of
# its clock pins from the net that feeds the nearest leaf buffer, so that the
# macro is clocked at the depth of the registers around it.
set buffer_master [$db findMaster $macro_clock_buffer]
if {$buffer_master eq "NULL"} { fail "no cell $macro_clock_buffer" }
set core [$block getCoreArea]
lassign $macro_halo halo_x halo_y
set index 0
dict for {inst iterms} $macro_clocks {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }

    # Place the buffer outside the halo, beside the clock pins
    set macro_box [$inst getBBox]
    if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
        set x [expr {[$macro_box xMin] - [dbu $halo_x] - [$buffer_master getWidth]}]
    } else {
        set x [expr {[$macro_box xMax] + [dbu $halo_x]}]
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$buffer_master getWidth]))}]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    log [format "%-40s on the tree beside leaf %s, %.1f um away" [plain_name $inst] [$nearest getName] [microns $best]]
    incr index
}
global_connect

# Legalize the tree
detailed_placement
check_placement -verbose

# Read the constraints again with the tree built, which propagates the clock
# and counts the port budgets from the mean register arrival
set ::clock_tree_built 1
read_constraints $flow_sdc
estimate_parasitics -placement

# Report the tree
report_clock_skew
report_clock_latency
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match macro_clock_buffer* [$inst getName]]} { incr buffers }
}
log "clock tree buffers: $buffers"

# Measure the worst clock pin slew
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
log [format "worst clock pin slew %.1f ps at %s (slow corner)" $worst_slew $worst_pin]

# Report the scan enable tree
proc tree_size {net depth} {
    set buffers 0
    set deepest $depth
    set widest [expr {[llength [$net getITerms]] - 1}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || ![regexp {^(BUF|INV|HB)} [$master getName]]} continue
        lassign [tree_size $output [expr {$depth + 1}]] count level fanout
        incr buffers [expr {$count + 1}]
        set deepest [expr {max($deepest, $level)}]
        set widest [expr {max($widest, $fanout)}]
    }
    list $buffers $deepest $widest
}
lassign [tree_size [[$block findBTerm $scan_enable_port] getNet] 0] count depth fanout
log "scan_en tree: $count buffers in $depth levels, largest fanout $fanout"
if {$fanout > $scan_enable_max_fanout} { fail "scan_en drives $fanout loads from one net" }

# Report the timing
report_worst_slack -max
report_tns
report_worst_slack -min

save_stage
