# Open a database with its cell libraries and wire models

set_thread_count 6

# Read one corner's Liberty, then the database
foreach lib $::env(OPEN_LIBS) {
  read_liberty $lib
}
source $::env(ASAP7_PLATFORM)/liberty_suppressions.tcl
read_db $::env(OPEN_DB)

# Estimate wires with the platform's layer values
source $::env(ASAP7_PLATFORM)/setRC.tcl

# Keep the kit's weak cells and unscanned flops out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFH* DFFL* DHLx* DLLx*}

# Route M2 to M6, with the grid's M1 below; clocks from M4
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
