# Top constraints, scan shift

# Clocks
# Phase group g shifts on clk_shift_g, a quarter period after clk_core for each g.
create_clock -name clk_core -period 5000 -waveform {0 2500} [get_ports clk_core]
create_clock -name clk_reg -period 5000 -waveform {0 2500} [get_ports clk_reg]
create_clock -name clk_shift_1 -period 5000 -waveform {1250 3750} [get_ports clk_shift_1]
create_clock -name clk_shift_2 -period 5000 -waveform {2500 5000} [get_ports clk_shift_2]
create_clock -name clk_shift_3 -period 5000 -waveform {3750 6250} [get_ports clk_shift_3]

# Select the shift clocks and reset bypasses
set_case_analysis 1 [get_ports test_mode]
# Scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]
# The test controller holds both resets inactive while shifting
set_case_analysis 1 [get_ports rst_core_n]
# Register domain reset inactive too
set_case_analysis 1 [get_ports rst_reg_n]

source [file join [file dirname [info script]] mce_top_boundary.sdc]
