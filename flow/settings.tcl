# isq flow settings

# Kit and libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $::env(STACK_LEF)
set cell_lefs [lmap vt {R L SL} { file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_masters {fakeregfile_64x64 fakeregfile_32x46}
set macro_lefs [lmap master $macro_masters { file join $platform_dir lef $master.lef }]
set liberty_files {}
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend liberty_files {*}[glob [file join $platform_dir lib NLDM asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]]
    }
    lappend liberty_files [file join $platform_dir lib NLDM asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach master $macro_masters {
    lappend liberty_files [file join $platform_dir lib NLDM $master.lib]
}
set rc_script [file join $platform_dir setRC.tcl]
set removed_layers {V7 M8 V8 M9 V9 Pad}
set site asap7sc7p5t
set dont_use_cells {*xp*_ASAP7_75t_* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL*}

# Design
set top_module isq
set flow_sdc constraints/isq_flow.sdc

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Floorplan
set core_utilization 0.46
set die_aspect 1.5
set core_margin 2.16
set port_buffer_cell BUFx2_ASAP7_75t_R
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Macros
# The payload column starts at this share of the core width, which leaves
# about a third of the logic (cache, operand selection, writeback and the
# east port registers) east of the macros.
set bank_macro {g_port\[%d\]\.u_bank_ram\.u_macro}
set payload_macros {{g_port\[%d\]\.u_payload_ram_lo\.u_macro} {g_port\[%d\]\.u_payload_ram_hi\.u_macro}}
set payload_orientation R0
set bank_orientation MY
set payload_column_x 0.64
set macro_halo {1.728 1.08}

# Pins
set west_pin_layer M4
set east_pin_layer M4
set south_pin_layer M5
set pin_band_margin 1.0
set south_pin_pitch 2.0

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Power grid
# M7 straps alternate VDD and VSS every 4.32 um. Each net is tied down to the
# rails under every one of its straps (every 8.64 um), through an M5 strap
# under it, which keeps the static drop in the M1 rails near 1%. The M6 straps
# are 0.288 um wide, which the wide M5 to M6 and M6 to M7 via rules of the kit
# need.
set rail_width 0.018
set m6_strap_width 0.288
set m6_strap_pitch 8.64
set m6_strap_offset 2.16
set m7_strap_width 0.544
set m7_strap_pitch 8.64
set m7_strap_offset 2.16
set m7_tie_every 1
set tie_strap_width 0.12
set m6_m7_cut_pitch 0.078
set rail_via_end_cap 0.008
set edge_tie_step 0.432
set macro_m5_width 0.12
set macro_m5_pitch 2.16
set grid_macro_halo $macro_halo
set supply_pin_layer M7
set supply_pin_layers [list $supply_pin_layer]
set straps_to_die_edge 0

# Scan
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer BUFx2_ASAP7_75t_R

# Placement
set first_place_density 0.62
set place_density 0.62
set repair_slew_margin 10
set repair_cap_margin 10

# Clock tree
# The tree is built at the slow corner to the 60 ps clock slew limit that
# sign-off applies at the typical corner. Its skew limit of 30 ps keeps the
# registers on port paths well inside the 59 ps (5% of the period) that they
# may stray from the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_sink_slew 60
set clock_max_skew 30
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set scan_enable_max_fanout 64

# Timing corners
# Each corner reads the kit's libraries of that corner in all three flavours.
# The register-file macros have a typical view only, which serves both
# corners under the 10% derate of the constraints.
set corner_kit_names {slow SS typical TT fast FF}
set corner_library_dates {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
set rcx_rules [file join $platform_dir rcx_patterns.rules]

# Timing repair
set repair_setup_margin 10
set repair_hold_margin 15
set repair_max_utilization 70

# Routing
# Detailed routing starts only from a global route without overflow and with
# slow-corner setup no worse than this floor. The floor lets a first pass
# through the whole flow run while the scheduling loop is still a little short.
set route_setup_floor -50
set route_hold_floor 0
# Fill takes the filler of each flavour, since a gap beside a cell must be
# filled with cells of its implant.
set fill_cells {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ECO on the routed design
# The ECO times on extracted wires, which read hold at the fast corner within
# 3 ps of sign-off and on the safe side (4.1 against 6.8 ps in run 07), so
# its margins only cover the estimated wires of repaired nets until they are
# routed.
set eco_setup_margin 5
set eco_hold_margin 2
set eco_route_attempts 4

# Hand-off views
set view_sdc constraints/isq_func.sdc
