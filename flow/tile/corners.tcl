# Open the tile at the slow and fast corners

set_thread_count 8

# Read each corner's Liberty, then the database
define_corners slow fast
foreach lib $::env(TILE_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(TILE_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(ASAP7_PLATFORM)/liberty_suppressions.tcl
read_db $::env(OPEN_DB)

# Estimate signal wires with the platform's layer values, and clock wires as M5, where the tree runs.
# The platform's clock figure (51 ohm/um) is nearly three times M5's and overstates insertion.
source $::env(ASAP7_PLATFORM)/setRC.tcl
set_wire_rc -clock -layer M5

# Keep the kit's weak cells and unscanned flops out of repair
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFH* DFFL* DHLx* DLLx*}

# Route M2 to M6 for signals and M4 to M6 for clocks; M1 carries pins and rails only
set_routing_layers -signal M2-M6 -clock M4-M6
