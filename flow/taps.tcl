# Tap cells

source flow/common.tcl
open_stage
set block [ord::get_db_block]

# Place taps in every row piece, with one at each end, clear of the macro halos
lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $halo_x -halo_width_y $halo_y

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_cell} { incr taps }
}
log "placed $taps taps"

save_stage
