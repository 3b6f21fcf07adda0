# Detailed routing

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
open_corner_stage {slow fast}
set block [ord::get_db_block]
set reports [file rootname $::env(FLOW_OUTPUT)]
file mkdir $reports

# Route on the global guides
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Count the markers that the router left
set markers 0
foreach category [$block getMarkerCategories] {
    incr markers [$category getMarkerCount]
}
log "router left $markers markers"

# Check the antennas. The kit's technology LEF states no antenna rules and
# its library has no diode, so a violation here has no repair in the flow.
set antennas [check_antennas -report_file $reports/antenna.rpt]
log "antenna violations: $antennas"
if {$antennas > 0} { fail "$antennas antenna violations" }

report_wire_length -summary -detailed_route

save_stage
