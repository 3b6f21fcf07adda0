# Scan flop swap

source flow/common.tcl
open_stage
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} { fail "port $scan_enable_port drives no net" }

# Swap each flop for its scan twin under the same name. The twin has the same
# D, CLK and QN pins. SE goes to scan_en, and SI stays open until the chains
# are stitched.
set swapped 0
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> base suffix] && [dict exists $scan_twins $base]} {
        lappend flops $inst
    }
}
foreach inst $flops {
    regexp {^([^_]+)(_.*)$} [[$inst getMaster] getName] -> base suffix
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]
    if {$twin eq "NULL"} { fail "no scan twin for $base$suffix" }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

# Check that no register is left without scan
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
        fail "[plain_name $inst] ([$master getName]) has no scan twin"
    }
}
log "swapped $swapped flops for scan flops"

save_stage
