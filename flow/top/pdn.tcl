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
# Each rail gets a 1.6 um strap every 10 um, so every 20 um bump pad covers two straps of its own rail.
set die [ord::get_die_area]
set die_width [lindex $die 2]
set die_height [lindex $die 3]
set core [ord::get_core_area]
set bump_x [expr {fmod($die_width / 2 - 25.0, 50.0)}]
set bump_y [expr {fmod($die_height / 2 - 25.0, 50.0)}]
set strap 1.6
set mesh_pitch 10.0
set vdd_x [expr {fmod($bump_x - 2.5 - [lindex $core 0], $mesh_pitch)}]
set vdd_y [expr {fmod($bump_y - 2.5 - [lindex $core 1], $mesh_pitch)}]
if {$vdd_x < $strap} { set vdd_x [expr {$vdd_x + $mesh_pitch}] }
if {$vdd_y < $strap} { set vdd_y [expr {$vdd_y + $mesh_pitch}] }
puts "pdn: bump array from ($bump_x, $bump_y), first VDD strap centres at core +$vdd_x, +$vdd_y"

# Build the cell grid with the mesh above it
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M8 -width $strap -spacing [expr {$mesh_pitch / 2 - $strap}] -pitch $mesh_pitch \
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
add_pdn_connect -grid tile -layers {M6 M9} -cut_pitch {0.114 0.114}

pdngen

# Check that every strap and tile pin joins its rail; the bumps feed the mesh in sign-off only
check_power_grid -net VDD -floorplanning -dont_require_terminals -error_file $build/reports/2_2_pdn_VDD.rpt
check_power_grid -net VSS -floorplanning -dont_require_terminals -error_file $build/reports/2_2_pdn_VSS.rpt

write_db $build/2_2_pdn.odb
puts "pdn: wrote $build/2_2_pdn.odb"
