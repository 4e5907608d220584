# Tile ECO on the routed database: slew and hold from the extracted wires

source flow/tile/corners.tcl
source flow/tile/measure.tcl
set build $::env(TILE_BUILD)
set reports $build/reports

set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
# Extract the routed wires with the platform's rules; both corners read the one SPEF
extract_parasitics -ext_model_file $::env(ASAP7_PLATFORM)/rcx_patterns.rules
write_spef $build/5_drt.spef
read_spef -corner slow $build/5_drt.spef
read_spef -corner fast $build/5_drt.spef
puts "eco: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/5_eco_electrical_before.txt

# Note each cell's master and place, then keep placed cells where they are, so that only new and resized cells move
set fixed {}
array set before {}
foreach inst [[ord::get_db_block] getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed $inst
  }
}

# Repair slew on the extracted wires, then hold with the margin raised by what extraction took back.
# Routed hold came out 2.7 ps under the global route's estimate on direct scan links.
set hold_before [hold_buffers]
global_route -start_incremental
repair_design -slew_margin 10
unset_dont_use {HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin [expr {$::env(TILE_HOLD_MARGIN) + 3}] -max_buffer_percent 5
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $fixed {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# Take the wires off every net whose pins changed, so that the router draws them again
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
puts "eco: wires taken off $changed nets"
global_route -end_incremental
report_hold_buffers eco $hold_before
report_cells eco

# Reroute the changed nets
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -droute_end_iter 64 -output_drc $reports/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
write_db $build/5_eco.odb
