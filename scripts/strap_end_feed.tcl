# Strap-end feed points

source flow/common.tcl
set block_db $::env(FEED_DB)
set output $::env(FEED_CONFIG)
set base_config $::env(FEED_BASE_CONFIG)
read_db $block_db
set block [ord::get_db_block]

# Find the ends of every M7 strap of each supply net. A feed at these points
# alone is what the chip would give if it met the straps only at the north and
# south edges of the block. Sign-off feeds the block over the whole straps
# instead, so these points serve only the comparison in the integration notes.
set tables {}
foreach net_name {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net_name] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_pin_layer} continue
            lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [expr {[microns [$box yMin]] + 0.35}] [expr {[microns [$box yMax]] - 0.35}]]
        }
    }
    if {[llength $straps] == 0} { fail "no $supply_pin_layer straps on $net_name in $block_db" }
    set lines [lmap strap [lsort -real -index 0 $straps] {
        lassign $strap x bottom top
        format {    ["%s", %.2f, %.2f], ["%s", %.2f, %.2f],} $supply_pin_layer $x $bottom $supply_pin_layer $x $top
    }]
    lappend tables "sources.$net_name = \[\n[join $lines \n]\n\]"
    log "$net_name: [llength $straps] straps, fed at both ends"
}

# Write a sign-off configuration that adds the points to the block's own
file mkdir [file dirname $output]
set channel [open $output w]
puts $channel "# Written by scripts/strap_end_feed.tcl from $block_db"
puts $channel "include = \"$base_config\""
puts $channel "name = \"[file rootname [file tail $base_config]]-strap-ends\""
puts $channel "\n\[power\]"
puts $channel [join $tables \n]
close $channel
log "wrote $output"
