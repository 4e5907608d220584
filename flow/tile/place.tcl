# Tile detailed placement and repair

source flow/common/open.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
read_sdc $::env(TILE_SDC)

# Free the scan enable, which the functional constraints hold low, so that its 3,900 loads get a buffer tree
unset_case_analysis [get_ports scan_en]

# Soften the crossbar's density strip, which the detailed placer would treat as a hard blockage
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}

# Legalize the stitched placement
detailed_placement
estimate_parasitics -placement
puts "place: after legalization"
report_worst_slack -max -digits 1
report_tns -digits 1

# Buffer every port, then repair slew, capacitance and fanout, then setup
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report placed timing at the slow corner
estimate_parasitics -placement
puts "place: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 10 -format full -digits 1 -fields {fanout} > $reports/3_place_worst_paths.txt
report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 > $reports/3_place_endpoints.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area

# Measure cell area, utilization and Vt shares (taps count in area, not in the Vt shares)
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
set area 0.0
set cells 0
array set vt_cells {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt
  incr vt_cells($vt)
}
puts [format "place: %d cells, area %.1f um2 with taps, core %.1f um2, utilization %.1f%%" \
  $cells $area $core_area [expr {100 * $area / $core_area}]]
puts [format "place: Vt shares of cells LVT %.1f%% RVT %.1f%% SLVT %.1f%%" \
  [expr {100.0 * $vt_cells(L) / $cells}] [expr {100.0 * $vt_cells(R) / $cells}] [expr {100.0 * $vt_cells(SL) / $cells}]]

write_db $build/3_place.odb
