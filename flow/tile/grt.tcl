# Tile global route and repair on the routes

source flow/tile/corners.tcl
source flow/tile/measure.tcl
set build $::env(TILE_BUILD)
set reports $build/reports

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# Reserve capacity by layer from the placed congestion map.
# M2 loses most to the rails' vias and pin access, and M5 and M6 to the straps, so those keep more in reserve.
foreach {layer adjustment} $::env(TILE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Clock nets keep the default rule. Trunks at double width on M4 to M6 left 141 RECTONLY markers on
# M4 and M5 that detailed routing did not clear in eight passes.

# Route globally, then time the routes
global_route -congestion_iterations 100 -congestion_report_file $reports/5_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: after global route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair what the routes' parasitics show, rerouting only the changed nets
set hold_before [hold_buffers]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_repair.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "grt: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $reports/5_grt_func_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $reports/5_grt_func_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_grt_electrical.txt
report_hold_buffers func_grt $hold_before
report_cells grt

write_db $build/5_grt.odb
