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

# The registers that capture the tiles' outputs read hold worse in flat timing than against the tiles' timing views:
# run L met hold here and at sign-off, while flat timing read -6.4 ps in capture mode at FF, all of it at spare_copy
# registers behind the tiles' outputs. Their hold is repaired with 10 ps more uncertainty than the specification's
# 8 ps; setup keeps its 25 ps. A pin's uncertainty replaces its clock's, so both are set.
set captures {}
foreach cell [get_fanout -from [get_pins {u_tile_*/out_* u_tile_*/in_credit u_tile_*/stat_malformed}] -flat \
    -endpoints_only -only_cells] {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$pin ne ""} {
    lappend captures $pin
  }
}
set_clock_uncertainty -setup 25 $captures
set_clock_uncertainty -hold 18 $captures
puts "eco_hold: mode $mode, [llength $captures] registers behind the tiles' outputs repaired for hold with 10 ps more"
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

# In the functional mode, repair slew and then setup at the slow corner first, on the same extracted wires. The
# second ECO round repairs both on its own wire estimate, which read 0.0 ps of setup where sign-off read -58.2 ps,
# and left 17 pins over the slew limit (run L). Setup is repaired by sizing and pin swaps only, which keep every
# net's wires.
if {$mode eq "func"} {
  # The strongest cell of each kind and Vt up to a drive of 12; a BUFx24 loads its own driver with 10 times the input
  # capacitance of the buffers that it replaces
  set strongest {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(.+?)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind whole part vt]} {
        set drive [expr {$whole + ($part eq "" ? 0 : double("0.[string range $part 1 end]"))}]
        if {$drive <= 12 && (![dict exists $strongest $kind/$vt] || [lindex [dict get $strongest $kind/$vt] 0] < $drive)} {
          dict set strongest $kind/$vt [list $drive $master]
        }
      }
    }
  }
  # Pins over 290 ps against the limit of 320 ps, tile inputs over their own limit of 100 ps (the tile views'
  # max_transition), and the cells that drive them
  proc slow_pins {file} {
    report_check_types -max_slew -violators > $file
    set pins {}
    foreach line [split [read [set channel [open $file]]] "\n"] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+\S+\s+\(VIOLATED\)} $line -> name limit slew] &&
          ($slew > 290 || $limit < 290)} {
        lappend pins $name
      }
    }
    close $channel
    return [lsort -unique $pins]
  }
  set_max_transition 290 [current_design]
  set upsized 0
  foreach name [slow_pins $reports/5_5_hold_slew_before.txt] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set driver [expr {[$iterm getIoType] eq "OUTPUT" ? $iterm : [[$iterm getNet] getFirstOutput]}]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(.+?)x([0-9]+)(p[0-9]+)?f?_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> kind whole part vt] &&
        [dict exists $strongest $kind/$vt] && [lindex [dict get $strongest $kind/$vt] 1] ne [$inst getMaster]} {
      set master [lindex [dict get $strongest $kind/$vt] 1]
      puts "eco_hold: [$inst getName] drives a slow pin, [[$inst getMaster] getName] to [$master getName]"
      $inst swapMaster $master
      incr upsized
    }
  }
  # A wire that is still slow behind the strongest driver gets a buffer halfway to the slow pins
  set by_net {}
  foreach name [slow_pins $reports/5_5_hold_slew_upsized.txt] {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      dict lappend by_net [[$iterm getNet] getName] $iterm
    }
  }
  set split 0
  set split_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  dict for {net_name iterms} $by_net {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] -> dx dy
    set sx 0
    set sy 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] -> x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set x [expr {int(($dx + $sx / [llength $iterms]) / 2)}]
    set y [expr {int(($dy + $sy / [llength $iterms]) / 2)}]
    set name eco_hold_split_$split
    set inst [odb::dbInst_create $block $split_master $name]
    $inst setLocation [expr {$x - [$split_master getWidth] / 2}] [expr {$y - [$split_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    puts [format "eco_hold: %s splits %s from %s, %d pins" $name $net_name [[$driver getInst] getName] [llength $iterms]]
    incr split
  }
  set remaining [llength [slow_pins $reports/5_5_hold_slew_after.txt]]
  puts "eco_hold: mode func, $upsized drivers of slow pins upsized, $split slow wires split, $remaining pins over 290 ps on\
    the estimate"
  set_max_transition 320 [current_design]
  report_worst_slack -max -digits 1
  repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -repair_tns 100
  puts "eco_hold: mode func after setup repair by sizing"
  report_worst_slack -max -digits 1
}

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
