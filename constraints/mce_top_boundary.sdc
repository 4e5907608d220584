# Top boundary

# Clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# Parser links, 355 ps outside in both directions
set parser_inputs [get_ports {pl0_valid pl0_header[*] pl0_sideband[*] pl1_valid pl1_header[*] pl1_sideband[*]}]
set_input_delay {*}$core_outside -max 355 $parser_inputs
set_input_delay {*}$core_outside -min 0 $parser_inputs
set_output_delay {*}$core_outside -max 355 [get_ports {pl0_ready pl1_ready}]
set_output_delay {*}$core_outside -min 0 [get_ports {pl0_ready pl1_ready}]

# Queue-manager links, 445 ps outside in both directions
set_input_delay {*}$core_outside -max 445 [get_ports {qm*_ready}]
set_input_delay {*}$core_outside -min 0 [get_ports {qm*_ready}]
set_output_delay {*}$core_outside -max 445 [get_ports {qm*_valid qm*_copy[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {qm*_valid qm*_copy[*]}]

# Register port on clk_reg, 1.8 ns outside in both directions
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -max 1800 $register_inputs
set_input_delay {*}$reg_outside -min 0 $register_inputs
set_output_delay {*}$reg_outside -max 1800 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports
# Every chain starts and ends on clk_core flops in the south band, beside the parser pins, so the scan ports take the parser budget in every mode.
set_input_delay {*}$core_outside -max 355 [get_ports {scan_in[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 355 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]
