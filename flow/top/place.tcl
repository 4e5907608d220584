# Top detailed placement and repair

set open_database 3_1_gpl.odb
source [file join [file dirname [info script]] timing.tcl]
set reports $build/reports
estimate_parasitics -placement

# Legalize, then repair slew, capacitance and fanout
detailed_placement
repair_design
detailed_placement

# Repair setup at the slow corner with the tile's slow view; the worst third of the failing endpoints bounds the run
repair_timing -setup -repair_tns 30
detailed_placement
check_placement -verbose

write_db $build/3_2_place.odb
puts "place: wrote $build/3_2_place.odb"
