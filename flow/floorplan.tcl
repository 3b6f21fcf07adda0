# Floorplan

source flow/common.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cells, each flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    if {[regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix] && [dict exists $scan_twins $base]} {
        set master [$db findMaster [dict get $scan_twins $base]$suffix]
        if {$master eq "NULL"} { fail "no scan twin for $base$suffix" }
        incr flop_count
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}

# Add a buffer on every port but the clock
set port_count 0
foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [$port getName] ne "clk"} { incr port_count }
}
set buffer_area [expr {$port_count * [master_area [$db findMaster $port_buffer_cell]]}]
log [format "cells %.1f um2 (%d flops at scan area), macros %.1f um2, port buffers %.1f um2" \
    $cell_area $flop_count $macro_area $buffer_area]

# Add the spare cell groups, where the settings plan them
if {[info exists spare_cells]} {
    set group_area [expr {$spare_ties_per_group * [master_area [$db findMaster $spare_tie_cell]]}]
    foreach {kind master_name} $spare_cells {
        set group_area [expr {$group_area + [master_area [$db findMaster $master_name]]}]
    }
    set spare_groups [expr {$spare_rows * ($spare_west_columns + $spare_east_columns)}]
    set spare_area [expr {$spare_groups * $group_area}]
    set cell_area [expr {$cell_area + $spare_area}]
    log [format "spare cells %.1f um2 (%d groups of %.2f um2)" $spare_area $spare_groups $group_area]
}

# Size the die for a core of the given area, 1.5 times as tall as wide
foreach lib [$db getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
proc size_die {core_area} {
    global core_margin die_aspect site_width row_height
    set margin $core_margin
    # die height = aspect * die width; core = die less the margin on each side
    set a $die_aspect
    set b [expr {-2.0 * $margin * (1 + $a)}]
    set c [expr {4.0 * $margin * $margin - $core_area}]
    set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set rows [expr {int(ceil(($a * $die_width - 2 * $margin) / $row_height))}]
    set die_height [expr {$rows * $row_height + 2 * $margin}]
    set sites [expr {int(round(($die_height / $a - 2 * $margin) / $site_width))}]
    set die_width [expr {$sites * $site_width + 2 * $margin}]
    return [list [format %.3f $die_width] [format %.3f $die_height]]
}
proc make_floorplan {die} {
    global core_margin site
    lassign $die width height
    set margin $core_margin
    initialize_floorplan -site $site -die_area [list 0 0 $width $height] \
        -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
}

# Measure the share of the core that taps take on a trial floorplan
set fixed_area [expr {$cell_area + $macro_area + $buffer_area}]
make_floorplan [size_die [expr {$fixed_area / $core_utilization}]]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set tap_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} {
        set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}]
        odb::dbInst_destroy $inst
    }
}
set core [$block getCoreArea]
set tap_share [expr {$tap_area / ([microns [$core dx]] * [microns [$core dy]])}]
log [format "taps take %.2f%% of the trial core" [expr {100 * $tap_share}]]

# Size the final die
set core_area [expr {$fixed_area / ($core_utilization - $tap_share)}]
set die [size_die $core_area]

# Keep the die of an earlier release where a level's settings give it
if {[info exists die_size]} {
    log [format "die %.3f x %.3f um from the settings in place of %.3f x %.3f um" {*}$die_size {*}$die]
    set die $die_size
}
make_floorplan $die
source flow/tracks.tcl

set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set utilization [expr {($fixed_area + $tap_share * $core_width * $core_height) / ($core_width * $core_height)}]
log [format "die %.3f x %.3f um, core %.3f x %.3f um, aspect %.4f" \
    {*}$die $core_width $core_height [expr {[lindex $die 1] / [lindex $die 0]}]]
log [format "utilization at the floorplan %.2f%%" [expr {100 * $utilization}]]

save_stage
