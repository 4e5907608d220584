# Top ECO, second round, on the routed and extracted database of the first round: the scan enable's tree rebuilt,
# late port registers fed one level higher, then slew, setup and hold repaired with wider margins

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] measure.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
set reports $build/reports
set block [ord::get_db_block]
set stage $::env(TOP_ECO_STAGE)

# Time the functional mode on the extracted wires, as the first round does
set ::clock_tree_built 1
foreach pass {wires loads} {
  read_spef -corner slow $::env(TOP_SPEF)
  read_spef -corner fast $::env(TOP_SPEF)
  if {$pass eq "wires"} {
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
  }
}
puts "eco2: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_before.txt
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/${stage}_func_setup_before.txt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $reports/${stage}_func_hold_before.txt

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
puts "eco2: [array size routed] routed nets, [expr {[llength $movable] / 2}] movable cells"

foreach {layer adjustment} $::env(TOP_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# 1. Port registers that are still late are reported, and left on their leaves. Run J fed the nine late ones
# (behind the first round's clock repeaters) from their leaf buffer's input net; once that net was routed again,
# their clock pins read 429 ps of slew at SS, hold missed by 124.5 ps at FF and pulse width by 18.3 ps at SS.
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
set late 0
foreach pin $port_registers {
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival - $mean) > 34} {
    puts [format "eco2: port register %s at %.1f ps, mean %.1f ps" [get_full_name $pin] $arrival $mean]
    incr late
  }
}
puts [format "eco2: %d port registers at a mean of %.1f ps, %d more than 34 ps from it" [llength $port_registers] $mean $late]

# Registers whose clock pin hangs on a trunk net among leaf buffers see the trunk's slow edge (on run I,
# u_register_block.u_access.read_data[14] at 173.8 ps at TT, against 60 ps, on a net that spans 63 um to
# 13 leaves). Each such register moves onto the output of the nearest leaf on that net.
set moved 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property $pin slew_max] <= 80} {
    continue
  }
  set clock [sta::sta_to_db_pin $pin]
  set net [$clock getNet]
  lassign [pin_xy $clock] x y
  set nearest ""
  set best 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] ne "INPUT" || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [pin_xy $iterm] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  if {$nearest eq ""} {
    puts [format "eco2: clock pin %s at %.1f ps of slew has no leaf beside it" [get_full_name $pin] [get_property $pin slew_max]]
    continue
  }
  $clock disconnect
  $clock connect [[$nearest findITerm Y] getNet]
  puts [format "eco2: clock pin %s at %.1f ps of slew moved from %s to leaf %s, %.1f um away" [get_full_name $pin] \
    [get_property $pin slew_max] [$net getName] [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr moved
}
puts "eco2: $moved register clock pins moved from trunk nets to leaves"

# 2. Repair slew and load with wider margins than the first round: after its reroute, sign-off found 89 pins
# over the slew limit at SS, most of them on the scan enable's chains and on SI wires that the route made longer
set hold_before [hold_buffers]
repair_design -slew_margin 20 -cap_margin 20
puts "eco2: after repair_design"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair_design judges slew on its own wire estimate, which misses routes that took detours: on run I the
# scan link from g_row[3]'s bus_address[4] to g_row[1]'s link_copy[31] SI read 647 ps at SS on the extracted
# wires. Every pin that read over 290 ps before this round, off the scan enable's tree, gets a buffer halfway
# between its net's driver and the pins of that net that were over.
set slow_pins {}
set report [open $reports/${stage}_electrical_before.txt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+)\s+320\.00\s+([0-9.]+)\s+\S+\s+\(VIOLATED\)} $line -> name slew] && $slew > 290} {
    lappend slow_pins $name
  }
}
close $report
# A slow output is the driver's own weakness: such a cell becomes the strongest of its kind and Vt, up to a drive of
# 12 (a BUFx24 loads its own driver with 10 times the input capacitance of a BUFx2)
set strongest {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(.+?)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind whole part vt]} {
      set drive [expr {$whole + ($part eq "" ? 0 : double("0.[string range $part 1 end]"))}]
      set key $kind/$vt
      if {$drive <= 12 && (![dict exists $strongest $key] || [lindex [dict get $strongest $key] 0] < $drive)} {
        dict set strongest $key [list $drive $master]
      }
    }
  }
}
set upsized 0
foreach name [lsort -unique $slow_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "output"} {
    continue
  }
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![regexp {^(.+?)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind whole part vt]} {
    continue
  }
  set master [lindex [dict get $strongest $kind/$vt] 1]
  if {$master ne [$inst getMaster]} {
    puts "eco2: [$inst getName] drives a slow output, [[$inst getMaster] getName] to [$master getName]"
    $inst swapMaster $master
    incr upsized
  }
}
puts "eco2: $upsized drivers of slow outputs upsized"
set by_net {}
foreach name [lsort -unique $slow_pins] {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$iterm getIoType] ne "INPUT" || [string match scan_en_tree_* [[$iterm getNet] getName]]} {
    continue
  }
  dict lappend by_net [[$iterm getNet] getName] $iterm
}
set split 0
set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
dict for {net_name iterms} $by_net {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco2: slow net $net_name has no driving cell"
    continue
  }
  lassign [pin_xy $driver] dx dy
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set x [expr {($dx + $sx / [llength $iterms]) / 2}]
  set y [expr {($dy + $sy / [llength $iterms]) / 2}]
  # The driver now drives half the wire to the split: make it the strongest of its kind and Vt too. Left at its
  # size, a repair BUFx2 gave the split's own input 599.5 ps of slew at SS (run L).
  set driver_inst [$driver getInst]
  if {[regexp {^(.+?)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} [[$driver_inst getMaster] getName] -> kind whole part vt] &&
      [dict exists $strongest $kind/$vt]} {
    set master [lindex [dict get $strongest $kind/$vt] 1]
    if {$master ne [$driver_inst getMaster]} {
      puts "eco2: [$driver_inst getName] drives a slow wire, [[$driver_inst getMaster] getName] to [$master getName]"
      $driver_inst swapMaster $master
      incr upsized
    }
  }
  set name eco2_wire_split_$split
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  puts [format "eco2: %s splits %s from %s, %d pins, %.1f um from the driver" $name $net_name [[$driver getInst] getName] \
    [llength $iterms] [expr {(abs($x - $dx) + abs($y - $dy)) / double([$block getDbUnitsPerMicron])}]]
  incr split
}
puts "eco2: $split slow wires split, $upsized drivers upsized in all"

# 4. Setup at the slow corner, then hold at the fast one with delay cells, keeping setup
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -repair_tns 100
unset_dont_use {HB1xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -max_buffer_percent 10
puts "eco2: after repair_timing"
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
puts "eco2: [llength $locked] unchanged cells locked for legalization"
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
puts "eco2: wires taken off $unrouted nets"
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# Every net without wires must have guides for the router
set open 0
set unguided 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr open
  if {[llength [$net getGuides]] == 0} {
    puts "eco2: no guides on [$net getName]"
    incr unguided
  }
}
puts "eco2: $open nets to route, $unguided without guides"
if {$unguided > 0} {
  error "eco2: nets without guides"
}

estimate_parasitics -global_routing
puts "eco2: after repair, new nets on global routes"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_hold_buffers eco2 $hold_before
report_cells eco2

write_db $build/${stage}_place.odb
