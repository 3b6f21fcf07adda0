# Timing of the age-out compare

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set stem $::env(AGEOUT_TIMING_DB)
define_corners slow
foreach file [corner_liberty_files slow] {
    read_liberty -corner slow $file
}
read_db $stem.odb
read_constraints $::flow_sdc
read_spef -corner slow $stem.spef

# Report the worst setup path from each port's count and from the settings
# register, which hold the two sides of the compare in the select loop
set worst_paths 0
foreach {label pattern} {
    "age-out count" {g_port[*].u_queue.passed_count[*]*}
    "settings register" {u_dispatch.settings[*]*}
} {
    set registers [get_cells -quiet $pattern]
    if {[llength $registers] == 0} { fail "no registers match $pattern" }
    set paths [find_timing_paths -from $registers -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { fail "no timed path from $label registers" }
    set path [lindex $paths 0]
    log [format "%s: %d registers, worst setup slack %.1f ps at SS, to %s" $label [llength $registers] \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    report_checks -from $registers -path_delay max -format full -digits 1 -fields {fanout cap}
    incr worst_paths
}
log "reported $worst_paths paths"
