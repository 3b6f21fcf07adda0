# Settings that miss the floorplan targets

source flow/settings.tcl

# Size for a denser core, route on M8 and stitch four chains
set core_utilization 0.52
set top_routing_layer M8
set signal_layers M2-M8
set scan_chain_count 4
