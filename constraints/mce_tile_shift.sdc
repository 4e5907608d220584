# Tile constraints, scan shift

# The top supplies this tile's phase group clock; its offset is seen only at the top.
create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]

# Hold the scan enable high for the whole shift
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mce_tile_boundary.sdc]
