# Supply feed points at the block's edges

source flow/common.tcl
set block_db $::env(FEED_DB)
set output $::env(FEED_OUTPUT)
read_db $block_db
set block [ord::get_db_block]

# Find the outer ends of the straps on the layers of the block's supply pins.
# The chip has no layer above M7, so its grid meets the block only at the pins,
# where they reach the die's edges: an M7 strap at the north and south edges,
# an M6 strap at the east and west edges. A strap on a layer without pins
# cannot be fed. Each end is fed at a point just inside the strap, because a
# source must lie on the net's wires and on one of its pins. An end counts as
# outer when it lies within half a micron of the net's outermost end on that
# layer and side.
set core [$block getCoreArea]
set tolerance [ord::microns_to_dbu 0.5]
set inset 0.35
set tables {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set pins [dict create]
    foreach term [$net getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set pin_layers [lsort [dict keys $pins]]
    if {[llength $pin_layers] == 0} { fail "$net_name has no pin in $block_db" }
    foreach layer $pin_layers {
        if {$layer ni {M6 M7}} { fail "$net_name has a pin on $layer, where the chip's grid cannot meet it" }
    }
    log "$net_name: supply pins on [join $pin_layers {, }]"
    set boxes [dict create]
    foreach layer $pin_layers { dict set boxes $layer {} }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {[dict exists $boxes $layer]} {
                dict lappend boxes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set points {}
    foreach layer $pin_layers {
        set shapes [dict get $boxes $layer]
        if {[llength $shapes] == 0} { fail "no $layer strap on $net_name in $block_db" }
        if {$layer eq "M7"} {
            set low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 1}]]
            set high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 3}]]
        } else {
            set low [tcl::mathfunc::min {*}[lmap shape $shapes {lindex $shape 0}]]
            set high [tcl::mathfunc::max {*}[lmap shape $shapes {lindex $shape 2}]]
        }
        set ends 0
        foreach shape $shapes {
            lassign $shape x0 y0 x1 y1
            if {$layer eq "M7"} {
                set x [microns [expr {($x0 + $x1) / 2}]]
                if {$y0 - $low <= $tolerance} { lappend points [list M7 $x [expr {[microns $y0] + $inset}]]; incr ends }
                if {$high - $y1 <= $tolerance} { lappend points [list M7 $x [expr {[microns $y1] - $inset}]]; incr ends }
            } else {
                set y [microns [expr {($y0 + $y1) / 2}]]
                if {$x0 - $low <= $tolerance} { lappend points [list M6 [expr {[microns $x0] + $inset}] $y]; incr ends }
                if {$high - $x1 <= $tolerance} { lappend points [list M6 [expr {[microns $x1] - $inset}] $y]; incr ends }
            }
        }
        foreach point [lrange $points end-[expr {$ends - 1}] end] {
            lassign $point point_layer x y
            set x [ord::microns_to_dbu $x]
            set y [ord::microns_to_dbu $y]
            set on_pin 0
            foreach pin [dict get $pins $layer] {
                lassign $pin x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set on_pin 1 }
            }
            if {!$on_pin} { fail "$net_name: the $layer strap end at [lrange $point 1 2] is on no supply pin" }
        }
        if {$ends == 0} { fail "$net_name: no outer $layer strap end" }
        if {$layer eq "M7"} {
            set inside [format "%.3f and %.3f um inside the core's south and north edges" \
                [microns [expr {$low - [$core yMin]}]] [microns [expr {[$core yMax] - $high}]]]
        } else {
            set inside [format "%.3f and %.3f um inside the core's west and east edges" \
                [microns [expr {$low - [$core xMin]}]] [microns [expr {[$core xMax] - $high}]]]
        }
        log "$net_name: $ends $layer strap ends fed, the outermost $inside"
    }
    set lines [lmap point [lsort -unique [lsort -real -index 2 [lsort -real -index 1 $points]]] {
        lassign $point layer x y
        format {    ["%s", %.3f, %.3f],} $layer $x $y
    }]
    lappend tables "sources.$net_name = \[\n[join $lines \n]\n\]"
}

# Write the points as a part of a sign-off configuration
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# Supply feed points at the block's edges, written by scripts/edge_feed.tcl"
puts $channel "# from [file tail $block_db] of the level's final layout. Do not edit; make"
puts $channel "# rebuilds it and compares it with this file."
puts $channel "\[power\]"
puts $channel [join $tables \n]
close $channel
log "wrote $output"
