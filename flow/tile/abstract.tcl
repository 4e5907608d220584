# Tile abstract views, one corner per session

source flow/common/open.tcl
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)

# Time the placed tile from the constraints' copy without drivers
read_sdc $::env(TILE_ABSTRACT_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1

write_timing_model -library_name mce_tile_$corner -cell_name mce_tile $build/mce_tile_$corner.lib

# Write the LEF once, from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/mce_tile.lef
}

# Estimate the grid's static drop at the typical corner, fed at the M6 straps as sign-off feeds the block pins.
# Inputs toggle in a quarter of the cycles; the drop scales linearly to 1.25 times this power.
if {$corner eq "typical"} {
  set_power_activity -input -activity 0.25
  report_power
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/reports/ir_$net.csv
  }
}
