# Impossible clock for the flat timing and clock checks

create_clock -name clk_core -period 20 [get_ports clk_core]
set_input_delay 0 -clock clk_core [get_ports pl0_valid]
set_output_delay 0 -clock clk_core [get_ports qm0_valid]
