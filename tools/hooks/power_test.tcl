# Workload pricing for placement and repair

# Price the power of the workload's port test in placement and repair. The
# router's own simulation plays the test through the netlist of each stage,
# glitches included. It ends with the session, so each stage sets it again.
if {$::env(FLOW_STAGE) in {global_place place cts repair global_route route eco}} {
    set_power_test -input_vcd $::env(POWER_TEST_VCD)
    set_opt_config -area_per_power 3
}
