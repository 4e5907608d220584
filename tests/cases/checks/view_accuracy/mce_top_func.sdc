# Top constraints of the view accuracy case

create_clock -name clk_core -period 888 -waveform {0 444} [get_ports clk_core]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drive the data inputs only. The views are written with an ideal clock input, and a driven clock port here made the
# good views read 13 to 17 ps optimistic, which the case would then report instead of its planted faults.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {pl0_valid spare_in}]
set_load 5 [all_outputs]
set_input_delay -max 355 -clock clk_core [get_ports {pl0_valid spare_in}]
set_input_delay -min 0 -clock clk_core [get_ports {pl0_valid spare_in}]
set_output_delay -max 445 -clock clk_core [get_ports qm0_valid]
set_output_delay -min 0 -clock clk_core [get_ports qm0_valid]
