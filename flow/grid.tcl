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

# Build the core grid of M1 rails under a mesh of M6 and M7 straps. Only
# every n-th M7 strap of each net is tied down to the rails, so that bus
# channels on M2 to M5 stay free between the tied straps. The rail stacks land
# on an M5 strap under each tied M7 strap, which the M6 straps cross, because
# the grid builder runs no stack from M1 to M7 through an M6 strap, and an M6
# strap thin enough to pass between the rail stacks takes no via from M5.
set tie_pitch [expr {$m7_strap_pitch * $m7_tie_every}]
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $tie_strap_width -pitch $tie_pitch -offset $m7_strap_offset \
    -spacing [expr {$m7_strap_pitch / 2 - $tie_strap_width}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Join the macros' M4 supply pins to the M6 straps with M5 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
log "M7 straps every [expr {$m7_strap_pitch / 2}] um, tied to the rails every $tie_pitch um for each net"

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
