# First global placement, for the scan stitch

source flow/common.tcl
open_stage

global_placement -density $first_place_density

save_stage
