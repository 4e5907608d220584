# Tile taps and power grid

read_db $::env(TILE_BUILD)/2_floorplan.odb

# Insert taps and end caps by the platform's rule
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) 2
set ::env(MACRO_ROWS_HALO_Y) 2
source $::env(ASAP7_PLATFORM)/openRoad/tapcell.tcl

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: rails on M1 and M2, straps on M5 and M6, pins on the M6 straps.
# M5 straps stand at 1.62 um and M6 at 5.4 um, well inside the platform's pitches, because the rails
# between M5 straps set most of the drop and it grows with the square of their spacing.
# M3 and M4, where routing is scarce, carry only the via stacks.
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(TILE_PDN_M5_PITCH) -offset 0.300
add_pdn_stripe -grid tile -layer M6 -width $::env(TILE_PDN_M6_WIDTH) -spacing $::env(TILE_PDN_M6_SPACING) \
  -pitch $::env(TILE_PDN_M6_PITCH) -offset $::env(TILE_PDN_M6_OFFSET)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

# Check that both nets reach their pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TILE_BUILD)/2_pdn.odb
