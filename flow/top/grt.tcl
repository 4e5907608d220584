# Top global route and repair on the routes

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
set reports $build/reports

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Reserve capacity by layer: M2 loses most to the rails' vias and pin access, M5 and M6 to the straps
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally, then time the routes. With M2 held back by 40% the router was still removing overflow after
# 30 rounds of 25 seconds each (run G), so M2 to M6 keep the placed estimate's 25%, and the rounds are bounded;
# the detailed router clears what little overflow is left.
global_route -congestion_iterations 30 -allow_congestion -congestion_report_file $reports/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: after global route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair on the routes is left to an ECO on the routed database, which times the extracted wires. repair_design
# on global-route parasitics with incremental routing was still on its first pass over 36,639 nets after 6
# minutes here (runs G and I), single-threaded, where the ECO's repair took 3 minutes.
set hold_before [hold_buffers]
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "grt: routed, without repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/5_1_grt_func_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/5_1_grt_func_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
report_hold_buffers func_grt $hold_before
report_cells grt

write_db $build/5_1_grt.odb
