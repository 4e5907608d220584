# Top clock-pin ECO on the hold stage's routed and extracted database: a register whose clock pin reads more than
# 60 ps of slew at SS gets a clock buffer of its own beside it. Sign-off holds clock pins to 60 ps at TT; run M's
# g_row[1] column_read[1][0] hung alone on 80 um of a level-2 net of the ungated registers' tree and read 73.3 ps.

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
set reports $build/reports
set block [ord::get_db_block]
set db [ord::get_db]

set ::clock_tree_built 1
foreach pass {wires loads} {
  read_spef -corner slow $::env(TOP_SPEF)
  read_spef -corner fast $::env(TOP_SPEF)
  if {$pass eq "wires"} {
    read_sdc constraints/mce_top_$mode.sdc
    set_propagated_clock [all_clocks]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend movable $inst
  }
}
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set master [$db findMaster BUFx4f_ASAP7_75t_L]
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= 60} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set register [$iterm getInst]
  set name eco_clock_buffer_$count
  set buffer [odb::dbInst_create $block $master $name]
  lassign [$register getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  $iterm disconnect
  $iterm connect $new_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts [format "eco_clock: %s at %.1f ps of slew, %s put beside it on %s" [get_full_name $pin] $slew $name [$net getName]]
  incr count
}
puts "eco_clock: $count clock pins given a buffer"

# Legalize the new buffers with every other cell locked
foreach inst $movable {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $movable {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
global_route -end_incremental
write_db $build/5_6_clock_place.odb
