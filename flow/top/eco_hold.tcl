# Top hold ECO in one mode on the routed and extracted database

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
set reports $build/reports
set block [ord::get_db_block]

# Time this mode on the extracted wires of the last routed database, the parasitics that sign-off reads at
# both corners. Nets that an earlier mode of this stage changed are left out of that file and timed without wire,
# which makes their hold look worse, never better.
set ::clock_tree_built 1
foreach pass {wires loads} {
  read_spef -corner slow $::env(TOP_SPEF)
  read_spef -corner fast $::env(TOP_SPEF)
  if {$pass eq "wires"} {
    read_sdc constraints/mce_top_$mode.sdc
    set_propagated_clock [all_clocks]
  }
}
puts "eco_hold: mode $mode before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/5_5_hold_${mode}_before.txt

# Note every routed net's pins and every movable cell
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
array set routed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed([$net getName]) [net_pins $net]
  }
}
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable [$inst getName] [[$inst getMaster] getName]
  }
}
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair hold at the fast corner; the margin covers only the new buffers' own wires, which are estimated here
set hold_before [hold_buffers]
unset_dont_use {HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(TOP_HOLD_ECO_MARGIN) -setup_margin $::env(TOP_SETUP_MARGIN) \
  -max_buffer_percent 5
puts "eco_hold: mode $mode after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize with every unchanged cell locked, so that only the new buffers move
set locked {}
foreach {name master} $movable {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed, and give those nets guides
set unrouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists routed($name)] && $routed($name) ne [net_pins $net] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
global_route -end_incremental
puts "eco_hold: mode $mode, wires taken off $unrouted nets"
report_hold_buffers eco_hold_$mode $hold_before
report_cells eco_hold_$mode

write_db $::env(TOP_OUT_DB)
