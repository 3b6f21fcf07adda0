# Pin placement

source flow/common.tcl
open_stage
set block [ord::get_db_block]

# Leave out the note for each pin moved onto the die edge
suppress_message PPL 70

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set band_height [expr {($core_top - $core_bottom) / 4}]

# Bits of a packed vector that belong to lane or port k, MSB first
proc lane_bits {name width k} {
    set bits {}
    for {set bit [expr {($k + 1) * $width - 1}]} {$bit >= $k * $width} {incr bit -1} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Nearest track of a layer to a coordinate across its direction
proc on_track {layer value} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] origin count step
    } else {
        lassign [$grid getGridPatternX 0] origin count step
    }
    set index [expr {round(([dbu $value] - $origin) / double($step))}]
    microns [expr {$origin + $index * $step}]
}

set placed 0
proc put_pin {name layer x y} {
    global placed
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { fail "no port $name" }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    incr placed
}

# Spread one band of pins evenly along the east or west edge, north first
proc place_band {names layer x top bottom} {
    global pin_band_margin
    set count [llength $names]
    set step [expr {($top - $bottom - 2 * $pin_band_margin) / $count}]
    set index 0
    foreach name $names {
        set y [on_track $layer [expr {$top - $pin_band_margin - ($index + 0.5) * $step}]]
        put_pin $name $layer $x $y
        incr index
    }
}

# Dispatch lanes on the west edge, lane 0 at the north
for {set lane 0} {$lane < 4} {incr lane} {
    set names [list "disp_valid\[$lane\]" "disp_kind\[$lane\]" "disp_long\[$lane\]" "disp_dst_valid\[$lane\]"]
    lappend names {*}[lane_bits disp_dst_tag 8 $lane]
    lappend names "disp_src0_valid\[$lane\]" {*}[lane_bits disp_src0_tag 8 $lane]
    lappend names "disp_src1_valid\[$lane\]" {*}[lane_bits disp_src1_tag 8 $lane]
    lappend names {*}[lane_bits disp_payload 92 $lane]
    set top [expr {$core_top - $lane * $band_height}]
    place_band $names $west_pin_layer 0 $top [expr {$top - $band_height}]
}
put_pin disp_ready $west_pin_layer 0 [on_track $west_pin_layer [expr {$core_top - 2 * $band_height}]]

# Issue and writeback of each port on the east edge, port 0 at the north
for {set port 0} {$port < 4} {incr port} {
    set names [list "iss_valid\[$port\]" "iss_dst_valid\[$port\]" {*}[lane_bits iss_dst_tag 8 $port]]
    lappend names "iss_src0_fwd\[$port\]" "iss_src1_fwd\[$port\]"
    lappend names {*}[lane_bits iss_payload 92 $port]
    lappend names {*}[lane_bits iss_src0_data 64 $port] {*}[lane_bits iss_src1_data 64 $port]
    lappend names "wb_valid\[$port\]" "wb_reserve\[$port\]" {*}[lane_bits wb_tag 8 $port]
    lappend names {*}[lane_bits wb_data 64 $port]
    set top [expr {$core_top - $port * $band_height}]
    place_band $names $east_pin_layer $die_width $top [expr {$top - $band_height}]
}

# Scan chain ends in pairs along the south edge, with scan_en, clk and rst_n
# in the middle
set chains $scan_chain_count
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$core_left + ($chain + 0.5) * ($core_right - $core_left) / $chains}]
    put_pin "$scan_in_port\[$chain\]" $south_pin_layer [on_track $south_pin_layer [expr {$x - $south_pin_pitch / 2}]] 0
    put_pin "$scan_out_port\[$chain\]" $south_pin_layer [on_track $south_pin_layer [expr {$x + $south_pin_pitch / 2}]] 0
}
set middle [expr {($core_left + $core_right) / 2}]
put_pin $scan_enable_port $south_pin_layer [on_track $south_pin_layer [expr {$middle - $south_pin_pitch}]] 0
put_pin clk $south_pin_layer [on_track $south_pin_layer $middle] 0
put_pin rst_n $south_pin_layer [on_track $south_pin_layer [expr {$middle + $south_pin_pitch}]] 0

# Check that every port has its place
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
    fail "placed $placed pins of $ports ports"
}
log "placed $placed pins"

save_stage
