# Power grid

source flow/common.tcl
open_stage
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid of M1 rails under a mesh of M6 and M7 straps. Every
# n-th M7 strap of each net is tied down to the rails, where n follows from
# the drop along the rails, and bus channels on M2 to M5 run between the tied
# straps. The rail stacks land
# on an M5 strap under each tied M7 strap, which the M6 straps cross, because
# the grid builder runs no stack from M1 to M7 through an M6 strap, and an M6
# strap thin enough to pass between the rail stacks takes no via from M5.
set tie_pitch [expr {$m7_strap_pitch * $m7_tie_every}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $tie_strap_width -pitch $tie_pitch -offset $m7_strap_offset \
    -spacing [expr {$m7_strap_pitch / 2 - $tie_strap_width}]

# Tie each net down again beside the macro columns and at the core's east and
# west edges. A rail that ends there is fed from one side only, so it drops
# four times as much as one of the same length between two ties. A net gets
# an extra tie strap at an edge where its nearest tie on the open side lies
# further than a quarter of the tie pitch.
set core [$block getCoreArea]
set core_west [microns [$core xMin]]
set core_east [microns [$core xMax]]
set edges [list [list $core_west 1] [list $core_east -1]]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend columns [list [expr {[microns [$box xMin]] - [lindex $macro_halo 0]}] \
        [expr {[microns [$box xMax]] + [lindex $macro_halo 0]}]]
}
set merged {}
foreach column [lsort -real -index 0 $columns] {
    lassign $column west east
    if {[llength $merged] && $west <= [lindex $merged end 1] + $tie_strap_width * 4} {
        lset merged end 1 [expr {max([lindex $merged end 1], $east)}]
    } else {
        lappend merged $column
    }
}
foreach column $merged {
    lassign $column west east
    lappend edges [list $west -1] [list $east 1]
}

# The grid's straps start with VSS at the offset, and VDD half a pitch later
set net_offsets [dict create VSS $m7_strap_offset VDD [expr {$m7_strap_offset + $m7_strap_pitch / 2}]]
set extra_ties 0
foreach edge $edges {
    lassign $edge edge_x side
    set step 0
    foreach net_name {VDD VSS} {
        incr step
        set first [dict get $net_offsets $net_name]
        set ties {}
        for {set x [expr {$core_west + $first}]} {$x < $core_east} {set x [expr {$x + $tie_pitch}]} {
            if {($x - $edge_x) * $side > 0} { lappend ties [expr {abs($x - $edge_x)}] }
        }
        set nearest [expr {[llength $ties] ? [tcl::mathfunc::min {*}$ties] : $tie_pitch}]
        if {$nearest <= $tie_pitch / 4} continue
        set x [expr {$edge_x + $side * $step * $edge_tie_step}]
        set x [expr {round($x / $edge_tie_step) * $edge_tie_step}]
        add_pdn_stripe -grid core -layer M5 -width $tie_strap_width -nets $net_name \
            -offset [format %.3f [expr {$x - $core_west}]] -pitch $tie_pitch -number_of_straps 1
        log [format "extra %s tie strap at x %.3f um, beside the edge at %.3f um" $net_name $x $edge_x]
        incr extra_ties
    }
}
log "$extra_ties extra tie straps beside open rail ends"

# Run the straps out to the die's edges where the chip's grid meets them there
set strap_extent [expr {$straps_to_die_edge ? {-extend_to_boundary} : {}}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_strap_offset {*}$strap_extent
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_strap_offset {*}$strap_extent
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Join the macros' M4 supply pins to the M6 straps with M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $grid_macro_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
log "M7 straps every [expr {$m7_strap_pitch / 2}] um, tied to the rails every $tie_pitch um for each net"

# Give the rail vias a full M2 end cap. The kit's generate rule leaves M2 only
# 2 nm past the outer cuts, and a cut without a 5 nm end cap needs 30 nm to the
# corner of a cell pin's V1 (V1.S.3) instead of 27 nm. The deck counts an end
# cap only where M2 reaches more than 5 nm past the cut.
set rail_vias 0
foreach via [$block getVias] {
    if {![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getCutLayer] getName] ne "V1"} continue
    $params setXTopEnclosure [ord::microns_to_dbu $rail_via_end_cap]
    $via setViaParams $params
    incr rail_vias
}
if {$rail_vias == 0} { fail "no V1 rail via found to widen" }
log "rail vias: M2 end cap widened to $rail_via_end_cap um on $rail_vias via definitions"

# Check that each supply net is one connected grid
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        fail "$net_name grid: $message"
    }
}

# Measure the share of M6 and M7 tracks that straps and via metal take. A
# track counts as taken wherever a wire on it would break the spacing to a
# supply shape, which for wide shapes is the wide spacing of the layer.
proc track_share {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set grid [$block findTrackGrid $layer]
    if {$horizontal} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set half_wire [expr {[$layer getWidth] / 2}]
    set core [$block getCoreArea]
    array set blocked {}
    foreach net_name {VDD VSS} {
        foreach wire [[$block findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                set shapes {}
                if {[$box isVia]} {
                    foreach shape [$box getViaBoxes] {
                        if {[$shape getTechLayer] eq $layer} { lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] }
                    }
                } elseif {[$box getTechLayer] eq $layer} {
                    lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                foreach shape $shapes {
                    lassign $shape x0 y0 x1 y1
                    set width [expr {min($x1 - $x0, $y1 - $y0)}]
                    set reach [expr {[$layer getSpacing $width [expr {max($x1 - $x0, $y1 - $y0)}]] + $half_wire}]
                    if {$horizontal} {
                        lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
                    } else {
                        lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
                    }
                    set first [expr {int(ceil(($across0 - $reach - $origin) / double($step)))}]
                    set last [expr {int(floor(($across1 + $reach - $origin) / double($step)))}]
                    for {set track $first} {$track <= $last} {incr track} {
                        lappend blocked($track) [list $along0 $along1]
                    }
                }
            }
        }
    }
    if {$horizontal} {
        set length [$core dx]
        set tracks [expr {[$core dy] / double($step)}]
    } else {
        set length [$core dy]
        set tracks [expr {[$core dx] / double($step)}]
    }
    set total 0
    foreach track [array names blocked] {
        set end -1
        foreach span [lsort -integer -index 0 $blocked($track)] {
            lassign $span start stop
            if {$start > $end} {
                incr total [expr {$stop - $start}]
                set end $stop
            } elseif {$stop > $end} {
                incr total [expr {$stop - $end}]
                set end $stop
            }
        }
    }
    expr {$total / ($tracks * $length)}
}
foreach layer {M6 M7} {
    set share [track_share $layer]
    log [format "%s: supply metal takes %.1f%% of the tracks" $layer [expr {100 * $share}]]
    if {$share > 0.30} { fail "$layer supply share over 30%" }
}

# Write the finished floorplan as DEF for the utilization and grid checks
write_def [file rootname $::env(FLOW_OUTPUT)].def

save_stage
