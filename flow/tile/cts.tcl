# Tile clock tree and functional repair

source flow/tile/corners.tcl
source flow/tile/measure.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
read_sdc $::env(TILE_SDC)

# Swap the clock gates to SLVT. Their enable is captured at the gate's own clock pin, one gate and a
# subtree ahead of the registers that launch it, and the RVT gate's setup time (57 to 110 ps at SS)
# took most of that margin.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICGx*_ASAP7_75t_R [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  }
}

# Build the tree from strong LVT buffers, clustering the flops by location
set_placement_padding -global -left 0 -right 0
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 16 \
  -balance_levels -repair_clock_nets -apply_ndr none
detailed_placement

# Time the tree: the port budgets count from the mean arrival once the tree stands
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: after the tree"
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set hold_before [hold_buffers]

# Repair setup at the slow corner, then hold at the fast one with a margin kept for sign-off
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement
unset_dont_use {HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

# Report the functional mode after repair
estimate_parasitics -placement
puts "cts: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_clock_min_period
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 1 > $reports/4_cts_func_setup.txt
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1 > $reports/4_cts_func_hold.txt
report_hold_buffers func $hold_before
report_cells cts

write_db $build/4_cts_func.odb
