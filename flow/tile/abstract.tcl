# Tile abstract views, one mode and corner per session

source flow/common/open.tcl
set_thread_count 8
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set mode $::env(TILE_MODE)

# Time the routed tile on its extracted wires, from the mode's constraints without drivers
set ::clock_tree_built 1
read_sdc $::env(TILE_ABSTRACT_SDC)/mce_tile_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Functional views keep the names that the top reads; test modes carry the mode in theirs
if {$mode eq "func"} {
  set view mce_tile_$corner
} else {
  set view mce_tile_${mode}_$corner
}
write_timing_model -library_name $view -cell_name mce_tile $build/$view.lib

# Write the LEF once, from the functional slow session
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/mce_tile.lef
}
