# ECO: dispatch throttle on the spare cells

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corner_stage {slow fast}
set block [ord::get_db_block]
set stem [file rootname $::env(FLOW_OUTPUT)]
file mkdir $stem

# Read the cones that the patch copies
set registers {}
set kept {}
set gates {}
set leaves {}
set channel [open $::env(ECO_CONES) r]
foreach line [split [read $channel] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register { lappend registers [lrange $fields 1 end] }
        kept { lappend kept [lrange $fields 1 end] }
        gate { lappend gates [lrange $fields 1 end] }
        leaf { lappend leaves [lrange $fields 1 end] }
        default { fail "cones: cannot read '$line'" }
    }
}
close $channel
log "cones: [llength $registers] registers, [llength $kept] kept nets, [llength $gates] gates, [llength $leaves] leaves"
if {[llength $registers] != 4 || [llength $kept] != 1} { fail "the throttle needs four registers and the allow net" }

# Index the instances by the names that the netlist writes
foreach inst [$block getInsts] {
    set instance([plain_name $inst]) $inst
}
proc find_instance {name} {
    if {![info exists ::instance($name)]} { fail "no instance $name in the layout" }
    return $::instance($name)
}
proc pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} { fail "[plain_name $inst] has no pin $name" }
    return $iterm
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc middle {points} {
    set x 0
    set y 0
    foreach p $points {
        set x [expr {$x + [lindex $p 0]}]
        set y [expr {$y + [lindex $p 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Record the connections ahead of the change, and let the global router
# follow the nets that change
global_route -start_incremental
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms_before([$net getName]) [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getId] [[$iterm getMTerm] getName] }]]
}

# Collect the free spares of each kind: inputs on tie nets, output open
proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [string match TIE* [[[$iterm getInst] getMaster] getName]]
        }
    }
    return 0
}
set free [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set term [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] > 1} { set open 0 }
        } elseif {$term ne "CLK" && ($net eq "NULL" || ![is_tie_net $net])} {
            set open 0
        }
    }
    if {$open} { dict lappend free $master $inst }
}
dict for {master insts} $free {
    log "free spares: [llength $insts] $master"
}

# Take the free spare of a kind nearest to a point
proc take_spare {master point} {
    if {![dict exists $::free $master] || ![llength [dict get $::free $master]]} {
        fail "no free spare $master left"
    }
    lassign $point x y
    set best -1
    set best_distance 0
    set index 0
    foreach inst [dict get $::free $master] {
        lassign [centre $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    set inst [lindex [dict get $::free $master] $best]
    dict set ::free $master [lreplace [dict get $::free $master] $best $best]
    return $inst
}

# Move a pin off its net onto a net of the patch. Spare gates and their tie
# nets are dont_touch, which a used spare no longer needs; a tie net keeps it.
proc move_pin {iterm net} {
    [$iterm getInst] setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set ::touched([$old getName]) $old
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
    set ::touched([$net getName]) $net
}

# Net of the patch for a net name of the cones, made on first use
proc patch_net {name} {
    if {[info exists ::patch_nets($name)]} { return $::patch_nets($name) }
    set net_name "throttle_eco_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]"
    if {[$::block findNet $net_name] ne "NULL"} { fail "net $net_name is in the layout already" }
    set net [odb::dbNet_create $::block $net_name]
    set ::patch_nets($name) $net
    return $net
}

# Find the disp_ready flop and its present D net
set ready_flop [find_instance {u_dispatch.disp_ready$_SDFF_PP0_}]
set ready_d [pin $ready_flop D]
set ready_net [$ready_d getNet]
set ready_point [centre $ready_flop]
log "disp_ready flop [$ready_flop getName] at [lmap v $ready_point {microns $v}] um, D on [$ready_net getName]"

# Give the leaves their nets in the layout. A port's net is taken behind its
# input buffer, so the port keeps one load.
foreach leaf $leaves {
    lassign $leaf name kind source pin_name
    switch $kind {
        register {
            set inst [find_instance $source]
            set net [[pin $inst $pin_name] getNet]
            if {$net eq "NULL"} { fail "$source/$pin_name drives no net" }
            set point($name) [centre $inst]
        }
        port {
            set bterm [$block findBTerm $source]
            if {$bterm eq "NULL"} { fail "no port $source" }
            set net [$bterm getNet]
            set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set buffer [[lindex $loads 0] getInst]
                foreach iterm [$buffer getITerms] {
                    if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
                }
                set point($name) [centre $buffer]
            } else {
                lassign [$bterm getFirstPinLocation] status x y
                set point($name) [list $x $y]
            }
        }
        new_register {
            set net [patch_net $name]
        }
        constant {
            fail "the cones need constant $source, which the spare groups hold only as tie nets"
        }
        default { fail "leaf $name of unknown kind $kind" }
    }
    set patch_nets($name) $net
}

# Take a spare flop for each new register, nearest to disp_ready. It keeps
# its spare name, since the equivalence check pairs it with the register
# without one.
set used {}
foreach register $registers {
    lassign $register name master d_name
    set flop [take_spare SDFHx1_ASAP7_75t_R $ready_point]
    set spare_name [$flop getName]
    set flop_of($name) $flop
    lappend used [list $spare_name $spare_name SDFHx1_ASAP7_75t_R "register $name"]
    foreach leaf $leaves {
        if {[lindex $leaf 1] eq "new_register" && [lindex $leaf 2] eq $name} {
            move_pin [pin $flop QN] [patch_net [lindex $leaf 0]]
            set point([lindex $leaf 0]) [centre $flop]
        }
    }
    move_pin [pin $flop D] [patch_net $d_name]
    set load_point($d_name) [centre $flop]
    log "register $name on spare $spare_name"
}

# AND the allow net into disp_ready's D net with a NAND2 and an inverter
lassign [lindex $kept 0] kept_name allow_name
set and_nand [take_spare NAND2x1_ASAP7_75t_R $ready_point]
set and_inverter [take_spare INVx1_ASAP7_75t_R $ready_point]
set ready_and [patch_net ready_and]
set ready_next [patch_net ready_next]
move_pin [pin $and_nand A] $ready_net
move_pin [pin $and_nand B] [patch_net $allow_name]
move_pin [pin $and_nand Y] $ready_and
move_pin [pin $and_inverter A] $ready_and
move_pin [pin $and_inverter Y] $ready_next
move_pin $ready_d $ready_next
set load_point($allow_name) [centre $and_nand]
lappend used [list [$and_nand getName] [$and_nand getName] NAND2x1_ASAP7_75t_R "AND of disp_ready's D with $kept_name"]
lappend used [list [$and_inverter getName] [$and_inverter getName] INVx1_ASAP7_75t_R "AND of disp_ready's D with $kept_name"]

# Copy the gates in order from the leaves, each onto the nearest free spare of
# its kind to the cells that it joins
set pending $gates
set order {}
while {[llength $pending]} {
    set next {}
    set progress 0
    foreach gate $pending {
        set name [lindex $gate 0]
        set master [lindex $gate 1]
        set inputs {}
        set output {}
        foreach connection [lrange $gate 2 end] {
            lassign [split $connection =] term net_name
            if {$term eq "Y"} { set output $net_name } else { lappend inputs $term $net_name }
        }
        set points {}
        set ready 1
        foreach {term net_name} $inputs {
            if {[info exists point($net_name)]} { lappend points $point($net_name) } else { set ready 0 }
        }
        if {!$ready} {
            lappend next $gate
            continue
        }
        if {[info exists load_point($output)]} { lappend points $load_point($output) }
        set target [middle $points]
        set spare_of($name) [take_spare $master $target]
        set gate_of($name) [list $master $inputs $output]
        set point($output) [centre $spare_of($name)]
        lappend order $name
        incr progress
    }
    if {!$progress} { fail "[llength $next] gates wait on inputs that nothing drives" }
    set pending $next
}

# Where the settings ask for it, move each gate in turn to the free spare of
# its kind nearest to the middle of its drivers and loads, since a gate taken
# early from the leaves' side does not see its loads
set loads [dict create]
foreach name $order {
    foreach {term net_name} [lindex $gate_of($name) 1] { dict lappend loads $net_name $name }
}
for {set pass 1} {$pass <= $::throttle_gate_passes} {incr pass} {
    set moved 0
    foreach name $order {
        lassign $gate_of($name) master inputs output
        set points {}
        foreach {term net_name} $inputs { lappend points $point($net_name) }
        if {[dict exists $loads $output]} {
            foreach load [dict get $loads $output] { lappend points [centre $spare_of($load)] }
        }
        if {[info exists load_point($output)]} { lappend points $load_point($output) }
        dict lappend free $master $spare_of($name)
        set spare [take_spare $master [middle $points]]
        if {$spare ne $spare_of($name)} {
            set spare_of($name) $spare
            set point($output) [centre $spare]
            incr moved
        }
    }
    log "gate pass $pass: $moved of [llength $order] gates moved"
}

# Connect the gates' spares
foreach name $order {
    lassign $gate_of($name) master inputs output
    set spare $spare_of($name)
    foreach {term net_name} $inputs {
        move_pin [pin $spare $term] [patch_net $net_name]
    }
    move_pin [pin $spare Y] [patch_net $output]
    lappend used [list [$spare getName] [$spare getName] $master "gate $name of the cones"]
}

# Stitch the new flops into the chain link nearest to them: the link's load
# moves to the last new flop, and the first takes the link's net
set new_flops [lmap register $registers { set flop_of([lindex $register 0]) }]
set x 0
set y 0
foreach flop $new_flops {
    set x [expr {$x + [lindex [centre $flop] 0]}]
    set y [expr {$y + [lindex [centre $flop] 1]}]
}
set flops_point [list [expr {$x / 4}] [expr {$y / 4}]]
set link {}
set link_distance 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    if {$inst in $new_flops} continue
    set si [[pin $inst SI] getNet]
    if {$si eq "NULL" || [is_tie_net $si]} continue
    lassign [centre $inst] link_x link_y
    set distance [expr {abs($link_x - [lindex $flops_point 0]) + abs($link_y - [lindex $flops_point 1])}]
    if {$link eq "" || $distance < $link_distance} {
        set link $inst
        set link_distance $distance
    }
}
if {$link eq ""} { fail "no chain link found" }
set link_net [[pin $link SI] getNet]
set scan_enable [[pin $link SE] getNet]

# Order the new flops by the shortest hops from the link's flop
set order {}
set here [centre $link]
set left $new_flops
while {[llength $left]} {
    set best {}
    set best_distance 0
    foreach flop $left {
        lassign [centre $flop] flop_x flop_y
        set distance [expr {abs($flop_x - [lindex $here 0]) + abs($flop_y - [lindex $here 1])}]
        if {$best eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    lappend order $best
    set here [centre $best]
    set left [lsearch -all -inline -not -exact $left $best]
}
set order [lreverse $order]
set chain_net $link_net
foreach flop $order {
    move_pin [pin $flop SI] $chain_net
    move_pin [pin $flop SE] $scan_enable
    set chain_net [[pin $flop QN] getNet]
}
move_pin [pin $link SI] $chain_net
log "chain: [join [lmap flop $order {plain_name $flop}] { -> }] -> [plain_name $link], scan enable [$scan_enable getName]"

# Route the nets whose pins changed, with every cell where it stood
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set terms [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getId] [[$iterm getMTerm] getName] }]]
    if {![info exists terms_before($name)] || $terms_before($name) ne $terms} {
        set touched($name) $net
    }
}
foreach name [lsort [array names touched]] {
    set net $touched($name)
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $stem/congestion.rpt

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the patch left alone. Clear that net's wires as well and route again.
for {set attempt 1} {1} {incr attempt} {
    set status [catch {tee -file $stem/detailed_route.log [list detailed_route -output_drc $stem/drc.rpt -verbose 1]} message]
    if {!$status} break
    set channel [open $stem/detailed_route.log r]
    set pins [regexp -all -inline {Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins] || $attempt == $eco_route_attempts} {
        fail "detailed route, attempt $attempt: $message"
    }
    foreach {line pin_name} $pins {
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { fail "detailed route: no net found at $pin_name" }
        log "pin $pin_name has no access point, so [[$iterm getNet] getName] is routed again"
        set net [$iterm getNet]
        odb::dbWire_destroy [$net getWire]
        set touched([$net getName]) $net
    }
}
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
log "router left $markers markers"
if {$markers > 0} { fail "$markers router markers" }
set antennas [check_antennas -report_file $stem/antenna.rpt]
log "antenna violations: $antennas"
if {$antennas > 0} { fail "$antennas antenna violations" }

# Time the patch on the extracted wires: setup at the slow corner, hold at
# the fast one, at every pin that the patch drives
extract_parasitics -ext_model_file $rcx_rules
write_spef $stem/eco.spef
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $stem/eco.spef
}
report_corners "after the ECO"
set endpoints [list [$ready_flop getName]/D]
foreach flop [concat $new_flops [list $link]] {
    foreach term {D SI} {
        lappend endpoints [$flop getName]/$term
    }
}
set channel [open $stem/patch_timing.rpt w]
foreach endpoint $endpoints {
    set found [get_pins $endpoint]
    if {[llength $found] != 1} { fail "pin $endpoint not found in the timer" }
    set setup [get_property [lindex [find_timing_paths -to $found -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $found -path_delay min -corner fast] 0] slack]
    log [format "patch path to %s: slow setup %.1f ps, fast hold %.1f ps" [string map {\\ {}} $endpoint] $setup $hold]
    puts $channel [format "%s\t%.1f\t%.1f" $endpoint $setup $hold]
    report_checks -path_delay min -corner fast -to $found -format full_clock_expanded -digits 1 >> $stem/hold_patch.rpt
    report_checks -path_delay max -corner slow -to $found -digits 1 >> $stem/setup_patch.rpt
}
close $channel

# List the spares used and the nets routed again
set channel [open $stem/used_spares.tsv w]
puts $channel "# Generated by flow/throttle_eco.tcl: instance, spare, cell, function"
foreach entry $used {
    puts $channel [join $entry \t]
    log "spare: [join $entry {, }]"
}
close $channel
set channel [open $stem/rerouted.txt w]
foreach name [lsort [array names touched]] {
    puts $channel $name
    log "routed again: $name"
}
close $channel
log [format "eco: %d spares used, %d nets routed again" [llength $used] [array size touched]]

save_stage
