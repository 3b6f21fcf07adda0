# isq port budgets

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Count every budget from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Dispatch link from rename
set dispatch_inputs [get_ports {disp_valid[*] disp_kind[*] disp_src0_tag[*] disp_src1_tag[*] disp_src0_valid[*] disp_src1_valid[*] disp_dst_tag[*] disp_dst_valid[*] disp_long[*] disp_payload[*]}]
set_input_delay {*}$outside -max 530 $dispatch_inputs
set_input_delay {*}$outside -min 0 $dispatch_inputs
set_output_delay {*}$outside -max 530 [get_ports disp_ready]
set_output_delay {*}$outside -min 0 [get_ports disp_ready]

# Writeback from the execution cluster
set writeback_inputs [get_ports {wb_valid[*] wb_tag[*] wb_data[*] wb_reserve[*]}]
set_input_delay {*}$outside -max 640 $writeback_inputs
set_input_delay {*}$outside -min 0 $writeback_inputs

# Issue to the execution cluster
set issue_outputs [get_ports {iss_valid[*] iss_dst_tag[*] iss_dst_valid[*] iss_payload[*] iss_src0_data[*] iss_src1_data[*] iss_src0_fwd[*] iss_src1_fwd[*]}]
set_output_delay {*}$outside -max 470 $issue_outputs
set_output_delay {*}$outside -min 0 $issue_outputs

# Reset
# rst_n leaves a flop of the core's reset controller, which sits about as far
# away as rename. 400 ps outside leaves 776 ps for the pin to reach the boundary
# register and the disp_ready, iss_valid and writeback flops that it gates
# directly, some of which stand at the east edge.
set_input_delay {*}$outside -max 400 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan enable
# scan_en comes registered from the chip's test controller on the same clock.
# 300 ps outside leaves time for a buffer tree to every scan flop and clock gate.
set_input_delay {*}$outside -max 300 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
