# isq functional mode, speed grade 7500

# Core clock, 937.5 MHz rounded down to a whole picosecond
create_clock -name clk -period 1066 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the register-file macros by 10%, since their Liberty views are
# typical only and hold no slow or fast corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]

# Hold scan_en low, because the functional mode never shifts.
set_case_analysis 0 [get_ports scan_en]

# Ports
source constraints/isq_interface.sdc

# Scan chain ends
# The chain ends are timed at the core clock in this mode too, so that they stay
# short. 300 ps outside matches scan_en.
set_input_delay {*}$outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
