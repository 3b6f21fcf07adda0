# isq synthesis with gatesyn

# Take the inputs from the make include
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set report_dir $::env(SYNTH_REPORTS)
set_thread_count $::env(SYNTH_THREADS)
file mkdir $report_dir

# Read the slow-corner libraries, standard cells first, because the first
# library read sets the units
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# Keep out flops that have no scan twin, latches, scan flops (swapped in after
# the floorplan) and the weakest sizes
set_dont_use {
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* *xp*_ASAP7_75t_*
}

# Map onto the named cells alone, for a metal-only patch on spare cells
if {[info exists ::env(SYNTH_ONLY_CELLS)] && $::env(SYNTH_ONLY_CELLS) ne ""} {
    set barred {}
    foreach cell [get_lib_cells *] {
        set name [get_name $cell]
        if {$name in $::env(SYNTH_ONLY_CELLS) || [string match fakeregfile* $name]} continue
        lappend barred $name
    }
    puts "synth: only [llength $::env(SYNTH_ONLY_CELLS)] cells in use, [llength $barred] barred"
    set_dont_use $barred
}

# Keep every register as written, with the value that the source stores
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the macros as black boxes from their Liberty
read_rtl -top $top {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates, also any that is always open
set gates [get_cells -hierarchical *.u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# Keep the named nets, which a patch on spare cells connects to
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
    set kept [get_nets -hierarchical $::env(SYNTH_KEEP_NETS)]
    if {[llength $kept] != [llength $::env(SYNTH_KEEP_NETS)]} { error "kept nets: [llength $kept] found" }
    puts "synth: [llength $kept] nets kept"
    set_dont_touch $kept
}

# Synthesize, keeping the inner stages as hints for eqcheck
set effort high
if {[info exists ::env(SYNTH_EFFORT)]} { set effort $::env(SYNTH_EFFORT) }
synthesize -effort $effort -stages $report_dir/stages
report_results

# Count the SLVT cells, which may be at most a quarter of all cells
set cells [llength [get_cells *]]
set slvt [llength [get_cells -filter "ref_name =~ *_ASAP7_75t_SL" *]]
puts [format "synth: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
if {$slvt > 0.25 * $cells} { error "SLVT cells are over a quarter of all cells" }

# Write the reports and the netlist
report_cell_usage > $report_dir/cells.rpt
report_design_area > $report_dir/area.rpt
report_checks -path_count 10 > $report_dir/timing.rpt
write_register_record $report_dir/registers.tsv
write_netlist $netlist
