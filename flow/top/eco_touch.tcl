# Top ECO: rail ends and router markers

set build $::env(TOP_BUILD)
read_db $::env(OPEN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Move clock leaf buffers off the row ends beside the tiles. A rail there runs past the last M5 strap to the tile's
# halo and is fed from one side only: in the clean run two leaf buffers of u_buffer_1's head clock shared such an
# end and gave the top's worst VSS drop (12.6 mV, 1.803% against 1.8%).
set reach [expr {int(3.0 * $dbu)}]
set shift [expr {int(5.0 * $dbu)}]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mce_tile"} {
    lappend tiles [$inst getBBox]
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_leaf_* $name] || [string match *_feed_* $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  foreach tile $tiles {
    if {[$box yMax] < [$tile yMin] || [$box yMin] > [$tile yMax]} {
      continue
    }
    set west_gap [expr {[$tile xMin] - [$box xMax]}]
    set east_gap [expr {[$box xMin] - [$tile xMax]}]
    set step 0
    if {$west_gap >= 0 && $west_gap < $reach + int(1.08 * $dbu)} {
      set step [expr {-$shift}]
    } elseif {$east_gap >= 0 && $east_gap < $reach + int(1.08 * $dbu)} {
      set step $shift
    }
    if {$step != 0} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $step}] $y
      lappend moved $inst
      puts [format "eco_touch: %s moved %.1f um from a row end beside a tile" [$inst getName] [expr {double($step) / $dbu}]]
      break
    }
  }
}

# Legalize the moved buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off the moved buffers' nets and off every net that a marker of the previous route names
set nets {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [$iterm getNet]
    }
  }
}
set channel [open $::env(TOP_ECO_MARKERS)]
set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
close $channel
foreach entry $names {
  set name [string range $entry 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco_touch: no net $name"
  }
  lappend nets $net
}
set cleared 0
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental
puts "eco_touch: [llength $moved] clock leaf buffers moved, wires taken off $cleared nets ([llength $names] named by the markers)"
write_db $::env(OPEN_DB)
