# Top detailed placement and repair

set open_database 3_1_gpl.odb
source [file join [file dirname [info script]] timing.tcl]
set reports $build/reports
estimate_parasitics -placement

# Legalize, then repair slew, capacitance and fanout.
# The functional SDC holds scan_en at 0, which hides its 6,000 loads from repair, so the case is lifted here.
detailed_placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# Repair setup at the slow corner with the tile's slow view; the worst third of the failing endpoints bounds the run
repair_timing -setup -repair_tns 30
detailed_placement
check_placement -verbose

write_db $build/3_2_place.odb
puts "place: wrote $build/3_2_place.odb"
