# Top placed reports

set open_database 3_3_place.odb
source [file join [file dirname [info script]] timing.tcl]
set reports $build/reports
estimate_parasitics -placement

# Report placed timing, worst paths and area
report_worst_slack -max -digits 1 > $reports/3_3_place_wns.txt
report_tns -digits 1 >> $reports/3_3_place_wns.txt
report_worst_slack -min -digits 1 >> $reports/3_3_place_wns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/3_3_place_paths.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/3_3_place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_3_place_electrical.txt
report_design_area > $reports/3_3_place_area.txt
puts "report: [exec cat $reports/3_3_place_wns.txt]"

write_def $build/3_3_place.def
puts "report: wrote $build/3_3_place.def"

# Estimate congestion by a global route of the placed design, and map it per layer.
# Three rounds of rip-up bound the run (each takes minutes here); the overflow left after them is what this report shows.
global_route -allow_congestion -verbose -congestion_iterations 3 -congestion_report_file $reports/3_3_place_congestion.rpt
write_db $build/3_3_place_grt.odb
puts "report: wrote $build/3_3_place_grt.odb"
