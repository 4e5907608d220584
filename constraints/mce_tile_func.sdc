# Tile constraints, functional mode

create_clock -name clk -period 888 -waveform {0 444} [get_ports clk]

# Hold the scan enable low, as the test controller does outside test
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mce_tile_boundary.sdc]
