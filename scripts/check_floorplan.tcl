# Floorplan and scan check

set failures 0
proc check {condition message} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "check: ok   $message"
    } else {
        puts "check: FAIL $message"
        incr failures
    }
}

# Targets of the floorplan and scan, as the specification gives them
set target_utilization [expr {[info exists ::env(CHECK_UTILIZATION)] ? $::env(CHECK_UTILIZATION) : 0.46}]
set utilization_tolerance 0.005
set target_aspect 1.5
set target_chains 8
set top_layer M7

# Flow settings
set settings [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]
puts "check: settings $settings, design $::env(CHECK_DB)"
source $settings
read_db $::env(CHECK_DB)
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }
proc level {name} {
    set layer [$::tech findLayer $name]
    expr {$layer eq "NULL" ? 99 : [$layer getRoutingLevel]}
}
proc plain {inst} { string map {\\ {}} [$inst getName] }

# Settings against the targets
check {abs($core_utilization - $target_utilization) < 1e-6} "settings: utilization $core_utilization"
check {abs($die_aspect - $target_aspect) < 1e-6} "settings: die aspect $die_aspect"
check {$scan_chain_count == $target_chains} "settings: $scan_chain_count scan chains"
check {$top_routing_layer eq $top_layer} "settings: top routing layer $top_routing_layer"
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    check {[level $high] <= [level $top_layer]} "settings: routing layers $range"
}
foreach layer [list $west_pin_layer $east_pin_layer $south_pin_layer {*}$supply_pin_layers] {
    check {[level $layer] <= [level $top_layer]} "settings: pin layer $layer"
}
check {$payload_orientation in {R0 MX} && $bank_orientation in {MY R180}} \
    "settings: payload $payload_orientation faces west, bank $bank_orientation faces east"
check {[lindex $macro_halo 0] > 0 && [lindex $macro_halo 1] > 0} "settings: macro halo $macro_halo"

# Stack
set top_found ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { set top_found [$layer getName] }
}
check {$top_found eq $top_layer} "stack: top routing layer $top_found"
set high_shapes 0
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [level $top_layer]} { incr high_shapes }
        }
    }
}
foreach port [$block getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [level $top_layer]} { incr high_shapes }
        }
    }
}
check {$high_shapes == 0} "stack: $high_shapes pins or supply shapes above $top_layer"

# Die shape
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {$die_height / $die_width}]
check {abs($aspect - $target_aspect) / $target_aspect < 0.002} [format "die %.3f x %.3f um, aspect %.4f" $die_width $die_height $aspect]

# Utilization at the floorplan, recounted from the synthesized netlist with
# every flop at its scan twin's area, the taps, the spare cells, a buffer on
# each port but the clock, and the macros
set netlist_area 0.0
set channel [open $::env(CHECK_NETLIST) r]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\S+)\s+(\\\S+\s|\S+)\s*\($} $line -> cell name]} continue
    if {[regexp {^([^_]+)(_.*)$} $cell -> base suffix] && [dict exists $scan_twins $base]} {
        set cell [dict get $scan_twins $base]$suffix
    }
    set master [$db findMaster $cell]
    if {$master ne "NULL"} { set netlist_area [expr {$netlist_area + [area $master]}] }
}
close $channel
set tap_area 0.0
set spare_area 0.0
set placed_area 0.0
set ports 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set placed_area [expr {$placed_area + [area $master]}]
    if {[$master getName] eq $tap_cell} { set tap_area [expr {$tap_area + [area $master]}] }
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + [area $master]}] }
}
foreach port [$block getBTerms] {
    if {[$port getSigType] eq "SIGNAL" && [$port getName] ne "clk"} { incr ports }
}
set buffer_area [expr {$ports * [area [$db findMaster $port_buffer_cell]]}]
set floorplan_utilization [expr {($netlist_area + $tap_area + $spare_area + $buffer_area) / $core_area}]
check {abs($floorplan_utilization - $target_utilization) <= $utilization_tolerance} \
    [format "utilization at the floorplan %.2f%%" [expr {100 * $floorplan_utilization}]]
set placed_utilization [expr {$placed_area / $core_area}]
check {$placed_utilization >= $floorplan_utilization - 1e-6} [format "utilization as placed %.2f%%" [expr {100 * $placed_utilization}]]

# Macros, their keep-outs, columns, bands and pin sides
set band_height [expr {[um [$core dy]] / 4}]
set core_top [um [$core yMax]]
set halos {}
set columns {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set name [plain $inst]
    lassign $macro_halo halo_x halo_y
    lappend halos [list [expr {[$box xMin] - $halo_x * $dbu}] [expr {[$box yMin] - $halo_y * $dbu}] \
        [expr {[$box xMax] + $halo_x * $dbu}] [expr {[$box yMax] + $halo_y * $dbu}]]
    check {[$inst getPlacementStatus] in {FIRM LOCKED}} "macro $name is fixed"
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set pin_x 0.0
    set pins 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pins
    }
    set side [expr {$pin_x / $pins < $centre_x ? "west" : "east"}]
    if {![regexp {g_port\[(\d)\]\.(\w+)} $name -> port kind]} {
        check 0 "macro $name is named by port"
        continue
    }
    set band [expr {int(($core_top - [um [expr {([$box yMin] + [$box yMax]) / 2}]]) / $band_height)}]
    check {$band == $port} "macro $name lies in the band of port $port"
    if {[$master getName] eq "fakeregfile_64x64"} {
        check {$side eq "east"} "bank macro $name has its pins on the $side side"
        dict lappend columns bank [$box xMin]
    } else {
        check {$side eq "west"} "payload macro $name has its pins on the $side side"
        dict lappend columns payload [$box xMax]
    }
}
check {[dict exists $columns bank] && [llength [lsort -unique [dict get $columns bank]]] == 1 && \
       [llength [lsort -unique [dict get $columns payload]]] == 1 && \
       [lindex [dict get $columns payload] 0] <= [lindex [dict get $columns bank] 0]} \
    "macros: one payload column with the bank column east of it"
foreach halo $halos {
    lassign $halo x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} { set covered 1 }
    }
    if {!$covered} { break }
}
check {$covered} "keep-outs: a placement blockage covers each macro and its halo"

# Cells stand on their rows only after legalization. Before it they may
# still overlap a halo, which is then only noted.
set row_origins {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_origins $y $x
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    if {![dict exists $row_origins $y] || ($x - [dict get $row_origins $y]) % $site_width} { set legal 0 }
    set box [$inst getBBox]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { incr intruders }
    }
}
if {$legal} {
    check {$intruders == 0} "keep-outs: $intruders legalized cells inside a macro halo"
} else {
    puts "check: note cells are not legalized yet, $intruders overlap a macro halo"
}

# Pin sides and order
proc pin_centre {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { return {} }
    set box [$port getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc side_of {name} {
    lassign [pin_centre $name] x y
    set edge [expr {min($x, $::die_width - $x, $y, $::die_height - $y)}]
    if {$edge == $x} { return west }
    if {$edge == $::die_width - $x} { return east }
    if {$edge == $y} { return south }
    return north
}
set wrong_side {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL"} continue
    switch -glob $name {
        disp_* { set want west }
        iss_* - wb_* { set want east }
        default { set want south }
    }
    if {[side_of $name] ne $want} { lappend wrong_side $name }
}
check {![llength $wrong_side]} "pins: [llength $wrong_side] on the wrong side [lrange $wrong_side 0 4]"
proc lane_span {patterns lane} {
    set ys {}
    foreach port [$::block getBTerms] {
        set name [$port getName]
        foreach {prefix width} $patterns {
            if {[regexp "^$prefix\\\[(\\d+)\\\]\$" $name -> bit] && $bit / $width == $lane} {
                lappend ys [lindex [pin_centre $name] 1]
            }
        }
    }
    list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]
}
set west_fields {disp_valid 1 disp_kind 1 disp_long 1 disp_dst_valid 1 disp_dst_tag 8 disp_src0_valid 1 disp_src0_tag 8 disp_src1_valid 1 disp_src1_tag 8 disp_payload 92}
set east_fields {iss_valid 1 iss_dst_valid 1 iss_dst_tag 8 iss_src0_fwd 1 iss_src1_fwd 1 iss_payload 92 iss_src0_data 64 iss_src1_data 64 wb_valid 1 wb_reserve 1 wb_tag 8 wb_data 64}
foreach {edge fields} [list west $west_fields east $east_fields] {
    set ordered 1
    for {set lane 0} {$lane < 3} {incr lane} {
        lassign [lane_span $fields $lane] low
        lassign [lane_span $fields [expr {$lane + 1}]] - high
        if {$low <= $high} { set ordered 0 }
    }
    check {$ordered} "pins: $edge bands run from lane or port 0 in the north to 3 in the south"
}
foreach name {clk rst_n} {
    lassign [pin_centre $name] x
    check {abs($x - $die_width / 2) < 0.1 * $die_width} [format "pins: %s at x %.2f, near the middle" $name $x]
}

# Trace each scan chain from scan_in[i] to scan_out[i], through the
# buffers that port buffering and repair may have put on the way
proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
# Return the SI pins and the nets that a net reaches through buffers.
proc reach {net} {
    set pins {}
    set nets [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend pins $iterm
            } elseif {[is_buffer $inst]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [$other getNet] ni $nets} {
                        lappend nets [$other getNet]
                        lappend queue [$other getNet]
                    }
                }
            }
        }
    }
    list $pins $nets
}
# Spares that a metal-only change has made logic count as scan flops
set used_spares {}
if {[info exists ::env(CHECK_USED_SPARES)] && $::env(CHECK_USED_SPARES) ne ""} {
    set channel [open $::env(CHECK_USED_SPARES) r]
    foreach line [split [read $channel] \n] {
        if {$line ne "" && [string index $line 0] ne "#"} { lappend used_spares [lindex [split $line \t] 0] }
    }
    close $channel
    puts "check: [llength $used_spares] used spares count as logic"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![string match spare_* [$inst getName]] || [$inst getName] in $used_spares} { incr scan_flops }
}
set seen 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set start [$block findBTerm "$scan_in_port\[$chain\]"]
    set end [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$start eq "NULL" || $end eq "NULL" || [$start getNet] eq "NULL" || [$end getNet] eq "NULL"} {
        check 0 "chain $chain has its ports"
        continue
    }
    set net [$start getNet]
    set length 0
    set reaches 0
    while 1 {
        lassign [reach $net] pins nets
        if {[llength $pins] == 0} {
            set reaches [expr {[$end getNet] in $nets}]
            break
        }
        if {[llength $pins] > 1} break
        incr length
        set net [[[[lindex $pins 0] getInst] findITerm QN] getNet]
        if {$net eq "NULL" || $length > $scan_flops} break
    }
    check {$reaches && $length > 0} "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\]"
    incr seen $length
}
check {$seen == $scan_flops} "chains hold $seen of $scan_flops scan flops"

if {$failures} {
    puts "check: FAIL ($failures)"
    exit 1
}
puts "check: PASS"
exit 0
