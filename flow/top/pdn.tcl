# Top taps and power grid

set_thread_count 6
set build $::env(TOP_BUILD)
read_db $build/2_1_floorplan.odb

# Insert taps in the band and spine rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Connect supplies of cells and tiles
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Align the M8 and M9 mesh with the 50 um bump array, centred on the die.
# Each rail gets a strap every 5 um on both layers, so every 20 um bump pad covers four or five M9 straps of its own
# rail and every M5 strap meets an M8 strap of its rail every 5 um. M9 straps of 1.5 um keep the 1 um spacing that
# the deck wants beside wide metal, and M8 straps of 0.64 um keep the M6 landing of each stack within M6's maximum width.
set die [ord::get_die_area]
set die_width [lindex $die 2]
set die_height [lindex $die 3]
set core [ord::get_core_area]
set bump_x [expr {fmod($die_width / 2 - 25.0, 50.0)}]
set bump_y [expr {fmod($die_height / 2 - 25.0, 50.0)}]
set strap 1.5
set strap_m8 0.64
set mesh_pitch 5.0
set vdd_x [expr {fmod($bump_x - 2.5 - [lindex $core 0], $mesh_pitch)}]
set vdd_y [expr {fmod($bump_y - 2.5 - [lindex $core 1], $mesh_pitch)}]
if {$vdd_x < $strap} { set vdd_x [expr {$vdd_x + $mesh_pitch}] }
if {$vdd_y < $strap_m8} { set vdd_y [expr {$vdd_y + $mesh_pitch}] }
puts "pdn: bump array from ($bump_x, $bump_y), first VDD strap centres at core +$vdd_x, +$vdd_y"

# Centre each M6 pair in the gap between two M8 straps. An M6 strap of the other rail under an M8 strap blocks the
# M5 to M8 stack there, and at a 5.4 um pitch that left bands 40 um tall in the spine without any stack.
set m6_pitch $mesh_pitch
set m6_offset [expr {fmod($vdd_y + $mesh_pitch / 4 - 0.192, $m6_pitch)}]

# Build the cell grid with the mesh above it
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid top -layer M8 -width $strap_m8 -spacing [expr {$mesh_pitch / 2 - $strap_m8}] -pitch $mesh_pitch \
  -offset $vdd_y
add_pdn_stripe -grid top -layer M9 -width $strap -spacing [expr {$mesh_pitch / 2 - $strap}] -pitch $mesh_pitch \
  -offset $vdd_x
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Stack vias through M6 and M7 where the mesh crosses the M5 straps, and through M7 and M8 onto the tiles; pdngen's default V6 and V8 arrays break
# the deck's cut spacing, so the cuts are spread.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Reach every tile M6 strap that the mesh crosses
define_pdn_grid -name tile -voltage_domains CORE -macro -cells mce_tile -halo {1.08 1.08 1.08 1.08} \
  -grid_over_boundary
# Four columns of cuts keep each stack's M7 landing within M7's maximum width (0.64 um), which a landing as wide
# as the M9 strap broke
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4

pdngen

# Check that every strap and tile pin joins its rail; the bumps feed the mesh in sign-off only
check_power_grid -net VDD -floorplanning -dont_require_terminals -error_file $build/reports/2_2_pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -dont_require_terminals -error_file $build/reports/2_2_pdn_VSS.rpt

write_db $build/2_2_pdn.odb
puts "pdn: wrote $build/2_2_pdn.odb"
