# Spare cells

source flow/common.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Find the macro column with its halos, which splits the core into a west
# region and an east strip
lassign $macro_halo halo_x halo_y
set column_west $core_right
set column_east $core_left
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set column_west [expr {min($column_west, [microns [$box xMin]] - $halo_x)}]
    set column_east [expr {max($column_east, [microns [$box xMax]] + $halo_x)}]
}
if {$column_west >= $column_east} { fail "no macro column found" }
log [format "macro column from %.3f to %.3f um" $column_west $column_east]

# Lay the grid: rows across the core, columns evenly in each region
set row_pitch [expr {($core_top - $core_bottom) / $spare_rows}]
set west_pitch [expr {($column_west - $core_left) / $spare_west_columns}]
set east_pitch [expr {($core_right - $column_east) / $spare_east_columns}]
foreach {name pitch} [list row $row_pitch west $west_pitch east $east_pitch] {
    if {$pitch > $spare_max_pitch} { fail [format "spare %s pitch %.2f um is over %.1f um" $name $pitch $spare_max_pitch] }
}
log [format "spare grid pitch: rows %.2f um, west columns %.2f um, east columns %.2f um" $row_pitch $west_pitch $east_pitch]
set columns {}
for {set column 0} {$column < $spare_west_columns} {incr column} {
    lappend columns [expr {$core_left + ($column + 0.5) * $west_pitch}]
}
for {set column 0} {$column < $spare_east_columns} {incr column} {
    lappend columns [expr {$column_east + ($column + 0.5) * $east_pitch}]
}

# Collect what already stands in each row: taps, macros and halos
set rows [lsort -integer -index 1 [lmap row [$block getRows] { list $row [lindex [$row getOrigin] 1] }]]
set row_height [[[lindex $rows 0 0] getSite] getHeight]
set site_width [[[lindex $rows 0 0] getSite] getWidth]
set taken [dict create]
proc take {y x0 x1} {
    global taken
    dict lappend taken $y [list $x0 $x1]
}
foreach entry $rows {
    dict set taken [lindex $entry 1] {}
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach entry $rows {
        set y [lindex $entry 1]
        if {[$box yMin] < $y + $row_height && [$box yMax] > $y} { take $y [$box xMin] [$box xMax] }
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach entry $rows {
        set y [lindex $entry 1]
        if {[$box yMin] < $y + $row_height && [$box yMax] > $y} { take $y [$box xMin] [$box xMax] }
    }
}

# First free site at or east of x in a row for a cell of the given width
proc free_x {row y x width} {
    global taken site_width
    lassign [$row getOrigin] origin
    set last [expr {$origin + [$row getSiteCount] * $site_width}]
    set x [expr {$origin + max(0, ($x - $origin + $site_width - 1) / $site_width) * $site_width}]
    set moved 1
    while {$moved} {
        set moved 0
        foreach span [dict get $taken $y] {
            lassign $span x0 x1
            if {$x < $x1 && $x + $width > $x0} {
                set x [expr {$origin + (($x1 - $origin + $site_width - 1) / $site_width) * $site_width}]
                set moved 1
            }
        }
    }
    if {$x + $width > $last} { return -1 }
    return $x
}

# Row piece that holds x, with its bottom nearest to y
proc nearest_row {x y} {
    global rows site_width
    set best {}
    foreach entry $rows {
        lassign $entry row row_y
        lassign [$row getOrigin] origin
        if {$x < $origin || $x >= $origin + [$row getSiteCount] * $site_width} continue
        if {![llength $best] || abs($row_y - $y) < abs([lindex $best 1] - $y)} { set best $entry }
    }
    if {![llength $best]} { fail "no row at [microns $x] um" }
    return $best
}

# Place one group at each grid point: ties and the first half of the gates
# in the row at the point, the rest in the row above
set clock_net [[$block findBTerm clk] getNet]
set group_width 0
foreach {kind master_name} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { fail "no master $master_name" }
    incr group_width [$master getWidth]
}
set tie_master [$db findMaster $spare_tie_cell]
set groups 0
set cells 0
for {set row 0} {$row < $spare_rows} {incr row} {
    set y [dbu [expr {$core_bottom + ($row + 0.5) * $row_pitch}]]
    set column 0
    foreach x_centre $columns {
        set prefix "spare_${row}_${column}"
        set start [expr {[dbu $x_centre] - $group_width / 4}]
        set lower [nearest_row [dbu $x_centre] [expr {$y - $row_height}]]
        set upper [nearest_row [dbu $x_centre] [expr {[lindex $lower 1] + $row_height}]]

        # Make the tie nets and their cells
        set ties {}
        for {set tie 0} {$tie < $spare_ties_per_group} {incr tie} {
            set inst [odb::dbInst_create $block $tie_master "${prefix}_tie_$tie"]
            set net [odb::dbNet_create $block "${prefix}_low_$tie"]
            [$inst findITerm L] connect $net
            lappend ties $inst $net
        }

        # Make the gates, each input on a tie net, each output open
        set gates {}
        set index 0
        foreach {kind master_name} $spare_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$kind"]
            set net [lindex $ties [expr {2 * ($index % $spare_ties_per_group) + 1}]]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND} || [$iterm isOutputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $net
                }
            }
            lappend gates $inst
            incr index
        }

        # Lay them out in the two rows, west to east from the point
        set order [concat [lmap {inst net} $ties { set inst }] $gates]
        set half [expr {([llength $order] + 1) / 2}]
        foreach {entry members} [list $lower [lrange $order 0 [expr {$half - 1}]] $upper [lrange $order $half end]] {
            lassign $entry row_object row_y
            set x $start
            foreach inst $members {
                set width [[$inst getMaster] getWidth]
                set x [free_x $row_object $row_y $x $width]
                if {$x < 0} { fail "no room for [$inst getName] in its row" }
                $inst setOrient [$row_object getOrient]
                $inst setLocation $x $row_y
                $inst setPlacementStatus FIRM
                # A flop under dont_touch would stop the clock tree builder
                if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
                take $row_y $x [expr {$x + $width}]
                set x [expr {$x + $width}]
                incr cells
            }
        }
        foreach {inst net} $ties {
            $net setDoNotTouch 1
        }
        incr groups
        incr column
    }
}
global_connect
log "placed $groups spare groups, $cells cells"

save_stage
