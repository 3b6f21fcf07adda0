set "::so::activity(clk)" {1.70068e+09 0.5}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(data_in\[0\])" {4.25e+08 0.5}
set "::so::activity(data_in\[1\])" {2.0e+08 0.25}
set "::so::activity(data_out)" {1.0e+08 0.5}
set "::so::activity(u_unit.u_gate.u_icg.CLK)" {1.70068e+09 0.5}
set "::so::activity(u_unit.u_gate.u_icg.ENA)" {4.25e+08 0.5}
set "::so::activity(u_unit.u_gate.u_icg.GCLK)" {8.5034e+08 0.25}
set "::so::activity(u_unit.u_gate.u_icg.SE)" {0 0}
set "::so::activity(u_unit.state_q\[0\]\$_DFFE_PP_.CLK)" {8.5034e+08 0.25}
set "::so::activity(u_unit.state_q\[0\]\$_DFFE_PP_.D)" {1.5e+08
set "::so::activity(u_unit.state_q\[0\]\$_DFFE_PP_.QN)" {1.0e+08 0.5}
set "::so::activity(u_unit.state_q\[0\]\$_DFFE_PP_.SE)" {0 0}
set "::so::activity(u_unit.state_q\[0\]\$_DFFE_PP_.SI)" {4.25e+08 0.5}
proc apply_activity {} {
    foreach pin [get_pins -hierarchical *] {
        set name [string map {/ .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($name)
        }
    }
}
