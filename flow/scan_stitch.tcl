# Scan chain stitch

source flow/common.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flops with their centres, spare flops left out
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set count [llength $flops]
if {$count < $scan_chain_count} { fail "only $count scan flops" }

# Cut the flops into one vertical stripe per chain, west to east, with equal
# numbers of flops. Each chain climbs the west half of its stripe from the
# south edge and comes back down the east half, so that both ends lie near its
# pins on the south edge.
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $count / $scan_chain_count}]
    set last [expr {($chain + 1) * $count / $scan_chain_count - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
    lappend chains [lmap entry [concat $up $down] { lindex $entry 0 }]
}

# Remove the placeholder that drives a scan output, and any tie cell behind it
proc drop_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set inputs {}
        set used 0
        foreach other [$inst getITerms] {
            if {[$other getSigType] in {POWER GROUND} || [$other getNet] eq "NULL"} continue
            if {[$other isOutputSignal]} { set used 1 } else { lappend inputs [$other getNet] }
        }
        if {$used} continue
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach load [$input getITerms] {
                if {[$load isInputSignal]} { incr loads }
            }
            if {!$loads && ![llength [$input getBTerms]]} {
                drop_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Net on the QN pin of a flop, made if the pin is open
proc output_net {inst} {
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $pin connect $net
    }
    return $net
}

# Stitch each chain from scan_in[i] to scan_out[i]. SDFH has only QN, so the
# data inverts at every stage.
set buffer_master [$db findMaster $scan_out_buffer]
set chain 0
set channel [open [file rootname $::env(FLOW_OUTPUT)].chains.tsv w]
puts $channel "chain\tposition\tinstance"
foreach members $chains {
    set scan_in [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set scan_out [$out_port getNet]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { fail "chain $chain has no port net" }

    set previous $scan_in
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
        puts $channel "$chain\t$position\t[plain_name $inst]"
        incr position
    }

    drop_driver $scan_out
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $scan_out
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    log "chain $chain: [llength $members] flops"
    incr chain
}
close $channel
global_connect

save_stage
