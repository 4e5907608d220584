# Tile constraints of the view accuracy case, without driving cells, as the tile's views are written

create_clock -name clk -period 888 -waveform {0 444} [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

set_load 5 [all_outputs]
set_input_delay -max 500 -clock clk [get_ports in_valid]
set_input_delay -min 0 -clock clk [get_ports in_valid]
set_output_delay -max 638 -clock clk [get_ports out_valid]
set_output_delay -min 0 -clock clk [get_ports out_valid]
