# Tile boundary

# Clock margins
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set outside [at_mean_arrival clk]
set data_inputs [get_ports {in_valid in_header[*] in_sideband[*] out_grant rst_n scan_in[*]}]

# Inputs leave E0 in the top's south band, up to 350 um away, and arrive 500 ps after the clock.
set_input_delay {*}$outside -max 500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

# Outputs are captured by a merge register within 20 um, so they must leave within 250 ps of the functional edge.
set_output_delay {*}$outside -max [expr {888 - 250}] [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
