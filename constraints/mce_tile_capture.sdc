# Tile constraints, scan capture

create_clock -name clk -period 5000 -waveform {0 2500} [get_ports clk]

source [file join [file dirname [info script]] mce_tile_boundary.sdc]

# Scan enable
# The enable falls between the last shift edge and the capture edge, so it is timed here as an input of clk.
# The top's own input budget (2000 ps) and its enable tree (1500 ps) leave the tile 1500 ps.
set_input_delay {*}$outside -max 3500 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
