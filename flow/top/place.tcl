# Top detailed placement and repair

set open_database 3_2_scan.odb
source [file join [file dirname [info script]] timing.tcl]

# Legalize the stitched placement
detailed_placement
estimate_parasitics -placement
puts "place: after legalization"
report_worst_slack -max -digits 1
report_tns -digits 1

# Free the scan enable and test mode, which the functional constraints hold low, so that their loads get
# buffer trees. The case analysis returns before setup repair, so that functional timing alone drives it.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement
puts "place: after repair_design"
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup at the slow corner with the tile's slow view; the worst third of the failing endpoints bounds the run
repair_timing -setup -repair_tns 30
detailed_placement
check_placement -verbose
global_connect

write_db $build/3_3_place.odb
puts "place: wrote $build/3_3_place.odb"
