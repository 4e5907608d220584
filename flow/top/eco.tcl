# Top ECO on the routed database: slew, setup and hold from the extracted wires

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
set reports $build/reports
set block [ord::get_db_block]

# Time the functional mode on the extracted wires. SI pins keep their hold checks with scan_en at 0, so this mode
# also holds the scan links of shift. The wires are read before the constraints, so that the port budgets take
# their reference from the routed clock arrivals, and again after them, since the SDC sets the port loads.
set ::clock_tree_built 1
foreach pass {wires loads} {
  read_spef -corner slow $::env(TOP_SPEF)
  read_spef -corner fast $::env(TOP_SPEF)
  if {$pass eq "wires"} {
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
  }
}
puts "eco: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/5_3_eco_electrical_before.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/5_3_eco_func_setup_before.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/5_3_eco_func_hold_before.txt

# Pins of a net with their cells' footprints and places, to find the nets that the repair touches.
# The Vt is left out of the footprint: the kit's flavors of a cell share its pins and outline.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} footprint
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Note every routed net's pins and every movable cell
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
puts "eco: [array size routed] routed nets, [expr {[llength $movable] / 2}] movable cells"

# Remove the input buffers of clock ports that the tiles' trees bypass, which drive nothing
set removed 0
foreach port [get_ports clk_*] {
  foreach load [[[sta::sta_to_db_port $port] getNet] getITerms] {
    set inst [$load getInst]
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}
puts "eco: $removed clock port buffers without loads removed"

# Start an incremental global route with the first route's layer reserve
foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Feed the clock gates of late port registers from one level higher in the tree, as after the clock tree,
# now that the routed clock wires show which registers are late
set registers [all_registers -clock clk_core -edge_triggered -clock_pins]
set register_names {}
foreach pin $registers {
  dict set register_names [get_full_name $pin] 1
}
set port_inputs [lmap port [all_inputs -no_clocks] {
  expr {[get_full_name $port] in {scan_en test_mode rst_core_n rst_reg_n} ? [continue] : $port}
}]
set port_registers {}
foreach cell [concat [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  set name [get_full_name $cell]/CLK
  if {[dict exists $register_names $name]} {
    dict set port_registers $name 1
  }
}
set port_registers [get_pins [dict keys $port_registers]]
set mean [mean_arrival $port_registers]
set gates {}
set leaves {}
foreach pin $port_registers {
  if {[get_property $pin arrival_max_rise] <= $mean + 30} {
    continue
  }
  puts [format "eco: port register %s at %.1f ps, mean %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] $mean]
  set net [[sta::sta_to_db_pin $pin] getNet]
  set gated 0
  for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
      set gated 1
      break
    }
    if {$level == 0} {
      set leaf $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  if {!$gated && [info exists leaf]} {
    lappend leaves $leaf
  }
  unset -nocomplain leaf
}
set hoisted 0
foreach gate [lsort -unique $gates] {
  set clock [$gate findITerm CLK]
  set driver [[$clock getNet] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set upper [[[$driver getInst] findITerm A] getNet]
  if {$upper eq "NULL" || [$upper getBTerms] ne ""} {
    continue
  }
  $clock disconnect
  $clock connect $upper
  incr hoisted
}
puts [format "eco: %d port registers at a mean of %.1f ps, %d clock gates of late ones fed one level higher" \
  [llength $port_registers] $mean $hoisted]

# Split the long wire in front of each leaf buffer of the other late port registers with a buffer halfway to its
# driver. Such a leaf at the die's north edge took 178 ps behind a 131 um wire on run G's extracted wires,
# which the clock tree's placement estimate had not shown.
set repeater_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set repeaters 0
foreach leaf [lsort -unique $leaves] {
  set input [$leaf findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
    continue
  }
  set upper [$input getNet]
  set parent [[$upper getFirstOutput] getInst]
  lassign [$leaf getLocation] x1 y1
  lassign [$parent getLocation] x2 y2
  if {abs($x1 - $x2) + abs($y1 - $y2) < 50 * [$block getDbUnitsPerMicron]} {
    continue
  }
  set name eco_clock_repeater_$repeaters
  set repeater [odb::dbInst_create $block $repeater_master $name]
  $repeater setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
  $repeater setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$repeater findITerm A] connect $upper
  [$repeater findITerm Y] connect $net
  puts "eco: clock repeater between [$parent getName] and [$leaf getName]"
  incr repeaters
}
puts "eco: $repeaters clock repeaters on long leaf wires"

# Repair slew and load with a margin, since sign-off's extraction reads slews a few percent under this one
set hold_before [hold_buffers]
repair_design -slew_margin 10 -cap_margin 10
puts "eco: after repair_design"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup at the slow corner, then hold at the fast one with delay cells, keeping setup
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 10
puts "eco: after repair_timing"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Legalize with every cell that the repair left unchanged locked, so that only new and resized cells move
set locked {}
foreach {name master} $movable {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalization"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Take the wires off every net whose pins changed or moved, so that the router draws it again
set unrouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[info exists routed($name)] && $routed($name) ne [net_pins $net] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: wires taken off $unrouted nets"
global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt

# Every net without wires must have guides for the router
set open 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr open
  if {[llength [$net getGuides]] == 0} {
    puts "eco: no guides on [$net getName]"
    incr unguided
  }
}
puts "eco: $open nets to route, $unguided without guides"
if {$unguided > 0} {
  error "eco: nets without guides"
}

estimate_parasitics -global_routing
puts "eco: after repair, new nets on global routes"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_hold_buffers eco $hold_before
report_cells eco

write_db $build/5_3_eco_place.odb
