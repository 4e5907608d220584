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

# Repair slew, setup and hold on the global routes, rerouting the changed nets as the repair goes
set hold_before [hold_buffers]
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
puts "grt: after repair_design"
report_worst_slack -max -digits 1
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_grt_repair_congestion.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "grt: routed and repaired"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/5_1_grt_func_setup.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/5_1_grt_func_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.txt
report_hold_buffers func_grt $hold_before
report_cells grt

write_db $build/5_1_grt.odb
