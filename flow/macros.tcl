# Macro placement

source flow/common.tcl
open_stage
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set band_height [expr {($core_top - $core_bottom) / 4}]
lassign $macro_halo halo_x halo_y

# Macro corners snap to the sites in x, and to a grid that holds both the rows
# and the M4 tracks in y, so that the M4 pins land on tracks.
set grid_x 0.054
set grid_y 2.16
proc snap {value grid {direction round}} {
    expr {[tcl::mathfunc::$direction [expr {$value / $grid}]] * $grid}
}

# Find the one macro of a port by master and name
proc one_macro {master pattern port} {
    set found [find_macros $master [format $pattern $port]]
    if {[llength $found] != 1} {
        fail "expected one $master matching [format $pattern $port], found [llength $found]"
    }
    return [lindex $found 0]
}

# Place and fix a macro
proc place_one {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    log [format "%-40s %-6s at %8.3f %8.3f" [plain_name $inst] $orientation $x $y]
}

# Size of each master
set db [ord::get_db]
set payload_master [$db findMaster fakeregfile_32x46]
set bank_master [$db findMaster fakeregfile_64x64]
set payload_width [microns [$payload_master getWidth]]
set payload_height [microns [$payload_master getHeight]]
set bank_width [microns [$bank_master getWidth]]
set bank_height [microns [$bank_master getHeight]]

# Place the payload column east of the queues and the bank column right behind
# it, with no more than the halos between macros, so that no row piece is left
# between them. The payload pins face west to the dispatch and queue logic
# that writes and addresses them. The bank pins face east to the writeback
# and operand logic.
if {[info exists east_strip_cell_area]} {
    # Size the east strip for its logic at the placement density
    set strip_width [expr {$east_strip_cell_area / $place_density / ($core_top - $core_bottom)}]
    set column_east [expr {$core_right - $strip_width}]
    set payload_x [snap [expr {$column_east - $halo_x - $bank_width - 2 * $halo_x - $payload_width}] $grid_x floor]
    log [format "east strip %.2f um wide for %.0f um2 of cells, payload column at %.3f of the core width" \
        $strip_width $east_strip_cell_area [expr {($payload_x - $core_left) / ($core_right - $core_left)}]]
} else {
    set payload_x [snap [expr {$core_left + $payload_column_x * ($core_right - $core_left)}] $grid_x floor]
}
set bank_x [snap [expr {$payload_x + $payload_width + 2 * $halo_x}] $grid_x ceil]
if {$bank_x + $bank_width + $halo_x > $core_right} {
    fail "bank column does not fit inside the core"
}

# Place port p's macros in its band, port 0 at the north
for {set port 0} {$port < 4} {incr port} {
    set centre [expr {$core_top - ($port + 0.5) * $band_height}]

    set bank [one_macro fakeregfile_64x64 $bank_macro $port]
    place_one $bank $bank_x [snap [expr {$centre - $bank_height / 2}] $grid_y] $bank_orientation

    set lower_y [snap [expr {$centre - $payload_height}] $grid_y floor]
    set upper_y [snap [expr {$lower_y + $payload_height}] $grid_y ceil]
    lassign $payload_macros low_pattern high_pattern
    place_one [one_macro fakeregfile_32x46 $low_pattern $port] $payload_x $lower_y $payload_orientation
    place_one [one_macro fakeregfile_32x46 $high_pattern $port] $payload_x $upper_y $payload_orientation
}

# Check that no macro is left over
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
        fail "macro [plain_name $inst] has no place"
    }
}

# Keep cells out of a halo round each macro
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
        [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]
}

save_stage
