# Relaxed clock, so that only the parasitics fail

create_clock -name clk_core -period 2000 [get_ports clk_core]
set_input_delay 0 -clock clk_core [get_ports pl0_valid]
set_output_delay 0 -clock clk_core [get_ports qm0_valid]
