# Top port paths at placement

set open_database 3_3_place.odb
source [file join [file dirname [info script]] timing.tcl]
set reports $build/reports
file mkdir $reports
file delete $reports/3_3_place_ports.txt
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Refuse a database whose cells or pins are not placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "port_paths: $unplaced of [llength [$block getInsts]] instances in $build/$open_database are not placed"
}
set unpinned {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unpinned [$bterm getName]
  }
}
if {[llength $unpinned] > 0} {
  error "port_paths: [llength $unpinned] ports have no pin, for example [lindex $unpinned 0]"
}
estimate_parasitics -placement
puts "port_paths: opened $build/$open_database with $::env(TOP_SDC), wires estimated from placement"

# Choose the ports, all of them unless TOP_PORTS names some
set names {}
if {[info exists ::env(TOP_PORTS)] && $::env(TOP_PORTS) ne ""} {
  foreach pattern $::env(TOP_PORTS) {
    set found [get_ports -quiet $pattern]
    if {[llength $found] == 0} {
      error "port_paths: no port of mce_top matches $pattern"
    }
    foreach port $found {
      lappend names [get_full_name $port]
    }
  }
} else {
  foreach port [get_ports *] {
    lappend names [get_full_name $port]
  }
}
set names [lsort -dictionary -unique $names]

# Find the bands, merge regions, tiles and spine that the floorplan made
foreach name {south north merge_0 merge_1 merge_2 merge_3} {
  set region [$block findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
    error "port_paths: no region $name with one box in $build/$open_database"
  }
  set box [lindex [$region getBoundaries] 0]
  set region_box($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $tile_boxes] != 8} {
  error "port_paths: expected 8 tiles, found [llength $tile_boxes]"
}
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set tiles_bottom [$die yMax]
set tiles_top [$die yMin]
set spine_left [$die xMin]
set spine_right [$die xMax]
foreach box $tile_boxes {
  lassign $box x0 y0 x1 y1
  set tiles_bottom [expr {min($tiles_bottom, $y0)}]
  set tiles_top [expr {max($tiles_top, $y1)}]
  if {$x1 < $die_centre} {
    set spine_left [expr {max($spine_left, $x1)}]
  } else {
    set spine_right [expr {min($spine_right, $x0)}]
  }
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# Name the region of a point. The south band is the south region at the spine foot together with the
# full-width rows under the tiles, and the north band is everything above the tiles.
proc region_of {x y} {
  global region_box tiles_bottom tiles_top spine_left spine_right
  if {[inside $x $y $region_box(south)] || $y < $tiles_bottom} {
    return "south band"
  }
  if {[inside $x $y $region_box(north)] || $y > $tiles_top} {
    return "north band"
  }
  foreach row {0 1 2 3} {
    if {[inside $x $y $region_box(merge_$row)]} {
      return merge_$row
    }
  }
  if {$x > $spine_left && $x < $spine_right} {
    return spine
  }
  return other
}

# Describe one cone pin: its kind, place and region. A register counts at its centre, a tile pin where it
# sits on the tile's edge.
proc cone_pin {pin} {
  if {[sta::Pin_is_top_level_port $pin]} {
    set box [[sta::sta_to_db_port [sta::Pin_port $pin]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list port $x $y [region_of $x $y]]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "port_paths: tile pin [get_full_name $pin] has no shape"
    }
    return [list "tile pin" $x $y tile]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$master isSequential]} {
    return [list register $x $y [region_of $x $y]]
  }
  return [list stop $x $y [region_of $x $y]]
}

# Find a port's worst setup path. Slack is in ps; a budget is the input or output delay, or a max delay.
proc worst_path {direction port} {
  if {$direction eq "in"} {
    set ends [find_timing_paths -from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach end $ends {
    set slack [get_property $end slack]
    if {[llength $worst] > 0 && $slack >= [lindex $worst 0]} {
      continue
    }
    set clock [get_property $end startpoint_clock]
    if {$direction eq "out"} {
      set clock [get_property $end endpoint_clock]
    }
    set clock [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    if {[sta::PathEnd_is_path_delay $end]} {
      set limit [expr {round(([sta::PathEnd_data_required_time $end] + [sta::PathEnd_margin $end]) * 1e12)}]
      set budget "max delay $limit ps"
    } elseif {$direction eq "in"} {
      set budget "in [format %.0f [get_property [lindex [get_property $end points] 0] arrival]] ps $clock"
    } elseif {[sta::PathEnd_is_output_delay $end]} {
      set budget "out [format %.0f [expr {[sta::PathEnd_margin $end] * 1e12}]] ps $clock"
    } else {
      error "port_paths: path to $port ends neither at an output delay nor at a max delay"
    }
    set other [expr {$direction eq "in" ? [get_property $end endpoint] : [get_property $end startpoint]}]
    set worst [list $slack $budget [get_full_name $other]]
  }
  return $worst
}

# Walk back from an output through buffers and inverters to the cell that drives it
proc output_driver {bterm} {
  set net [$bterm getNet]
  set through 0
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "no cell" "" $through]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      return [list "tile pin" $driver $through]
    }
    if {[$master isSequential]} {
      return [list register $driver $through]
    }
    if {[$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return [list "tie ([$master getName])" $driver $through]
    }
    set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
    if {$cell eq "" || !([$cell is_buffer] || [$cell is_inverter])} {
      return [list "logic ([$master getName])" $driver $through]
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return [list "no cell" "" $through]
    }
    incr through
  }
}

# Restate how the func, shift and capture constraints treat the test, scan and reset ports
set test_modes {
  scan_en      {"case 0" "case 1" "in 2000 ps clk_core"}
  test_mode    {"case 0" "case 1" "case 1"}
  rst_core_n   {"max delay 888 ps" "case 1" "in 2000 ps clk_core"}
  rst_reg_n    {"max delay 888 ps" "case 1" "in 2000 ps clk_reg"}
  scan_in[*]   {"in 355 ps clk_core" "in 355 ps clk_core" "in 355 ps clk_core"}
  scan_out[*]  {"out 355 ps clk_core" "out 355 ps clk_core" "out 355 ps clk_core"}
}
proc is_test_port {group} {
  global test_modes
  return [dict exists $test_modes $group]
}

# Trace every port's cone and worst path
set top [sta::top_instance]
set held_ports {}
set cone_lines {}
set input_lines {}
set output_lines {}
set skipped {}
set done 0
foreach name $names {
  set port [get_ports $name]
  set bterm [$block findBTerm $name]
  set group [regsub {\[\d+\]$} $name {[*]}]
  set direction [expr {[get_property $port direction] eq "input" ? "in" : "out"}]
  if {[string match clk_* $name]} {
    lappend skipped $name
    continue
  }
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set band [expr {$py < $die_middle ? "south band" : "north band"}]
  set case [sta::pin_case_logic_value [$top find_pin $name]]
  if {$case ne "X"} {
    dict set held_ports $name $case
  }

  # Trace the cone. Test, scan and reset inputs are traced through every arc, so that their loads in the
  # test modes show although the constants of this mode block them.
  if {$direction eq "in"} {
    if {$case eq "X" && ![is_test_port $group]} {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
      set pins [get_fanout -from $port -flat -endpoints_only -trace_arcs all]
    }
  } else {
    set pins [get_fanin -to $port -flat -startpoints_only]
  }
  set registers 0
  set farthest {}
  set away 0
  set outside {}
  foreach pin $pins {
    if {[get_full_name $pin] eq $name} {
      continue
    }
    lassign [cone_pin $pin] kind x y region
    set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
    set pin_name [get_full_name $pin]
    lappend cone_lines [list $name $direction $distance $kind $region $pin_name]
    if {$kind eq "stop"} {
      continue
    }
    incr registers
    if {[llength $farthest] == 0 || $distance > [lindex $farthest 0]} {
      set farthest [list $distance $region $pin_name]
    }
    if {$region ne $band} {
      incr away
      if {$away == 1 || $distance > [lindex $outside 1]} {
        set outside [list $away $distance $region]
      }
      lset outside 0 $away
    }
  }
  set worst [worst_path $direction $port]
  set record [dict create name $name group $group direction $direction band $band case $case \
    registers $registers farthest $farthest outside $outside worst $worst]

  # Name the driver of an output, and judge whether it is a register beside the pin
  if {$direction eq "out"} {
    lassign [output_driver $bterm] kind iterm through
    set driver_distance ""
    set driver_region ""
    set driver_name ""
    if {$iterm ne ""} {
      set inst [$iterm getInst]
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set driver_distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      set driver_region [expr {[[$inst getMaster] isBlock] ? "tile" : [region_of $x $y]}]
      set driver_name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
    }
    dict set record driver $kind
    dict set record through $through
    dict set record driver_distance $driver_distance
    dict set record driver_region $driver_region
    dict set record driver_name $driver_name
    lappend output_lines $record
  } else {
    lappend input_lines $record
  }
  incr done
  if {$done % 200 == 0} {
    puts "port_paths: $done ports traced"
  }
}
puts "port_paths: $done ports traced, clock ports skipped: [expr {[llength $skipped] ? [join $skipped {, }] : "none"}]"
if {$done == 0} {
  error "port_paths: no data, test, scan or reset port among [llength $names] ports"
}

# Format distances and slacks
proc um {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}
proc ps {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

# Write the report
set report [open $reports/3_3_place_ports.txt w]
puts $report "Port paths of the placed top"
puts $report ""
puts $report "Database $build/$open_database, constraints $::env(TOP_SDC), slow corner, wires estimated from placement."
puts $report "Distances are Manhattan, in um, from the port pin to the centre of a register or to a tile pin."
puts $report [format "Regions (um): south band y < %.2f or the south region (%.2f, %.2f) to (%.2f, %.2f)," \
  [expr {$tiles_bottom / double($dbu)}] {*}[lmap v $region_box(south) {expr {$v / double($dbu)}}]]
puts $report [format "north band y > %.2f, spine x %.2f to %.2f, merge_r the merge region beside row r." \
  [expr {$tiles_top / double($dbu)}] [expr {$spine_left / double($dbu)}] [expr {$spine_right / double($dbu)}]]
puts $report "A port's band is the one on whose edge its pin lies. Slack is setup slack in ps from the port or to it."
puts $report "Clock ports are not traced: [expr {[llength $skipped] ? [join $skipped {, }] : "none among the ports chosen"}]."
puts $report ""

# Collect each group's bits, budgets, farthest register and worst slack
proc summarize {records} {
  set groups {}
  foreach record $records {
    set group [dict get $record group]
    if {![dict exists $groups $group]} {
      dict set groups $group [dict create direction [dict get $record direction] budgets {} bits 0 farthest "" \
        away 0 slack "" untimed 0 unloaded 0 held 0 tied 0]
    }
    set summary [dict get $groups $group]
    dict incr summary bits
    set worst [dict get $record worst]
    if {[llength $worst] > 0} {
      set budgets [dict get $summary budgets]
      if {[lsearch -exact $budgets [lindex $worst 1]] < 0} {
        dict lappend summary budgets [lindex $worst 1]
      }
      if {[dict get $summary slack] eq "" || [lindex $worst 0] < [dict get $summary slack]} {
        dict set summary slack [lindex $worst 0]
      }
    } elseif {[dict get $record case] ne "X"} {
      dict incr summary held
    } elseif {[dict exists $record driver] && [string match tie* [dict get $record driver]]} {
      dict incr summary tied
    } elseif {[dict get $record registers] == 0} {
      dict incr summary unloaded
    } else {
      dict incr summary untimed
    }
    set farthest [dict get $record farthest]
    if {[llength $farthest] > 0 && ([dict get $summary farthest] eq "" || [lindex $farthest 0] > [dict get $summary farthest])} {
      dict set summary farthest [lindex $farthest 0]
    }
    if {[dict get $record direction] eq "in"} {
      set away [expr {[llength [dict get $record outside]] > 0}]
    } else {
      set away [expr {[dict get $record driver] ne "register" || [dict get $record driver_region] ne [dict get $record band]}]
    }
    dict set summary away [expr {[dict get $summary away] + $away}]
    dict set groups $group $summary
  }
  return $groups
}

proc verdict {summary} {
  if {[dict get $summary untimed] > 0} {
    return "misses (not timed)"
  }
  if {[dict get $summary slack] eq ""} {
    return "not timed"
  }
  return [expr {[dict get $summary slack] >= 0 ? "meets its budget" : "misses"}]
}

set data_records {}
set test_records {}
foreach record [concat $input_lines $output_lines] {
  if {[is_test_port [dict get $record group]]} {
    lappend test_records $record
  } else {
    lappend data_records $record
  }
}
# Summarize the data ports by group
set data_groups [summarize $data_records]
set line [string repeat - 140]
puts $report "Summary of the data ports"
puts $report $line
puts $report [format "%-18s %-4s %-22s %5s %9s %-26s %9s  %s" Port Dir Budget Bits "Farthest" \
  "In band / beside pin" "Slack" Verdict]
puts $report $line
set misses 0
foreach group [lsort -dictionary [dict keys $data_groups]] {
  set summary [dict get $data_groups $group]
  set bits [dict get $summary bits]
  set away [dict get $summary away]
  if {[dict get $summary direction] eq "in"} {
    set band [expr {$away == 0 ? "in band" : "beyond band, $away of $bits"}]
  } else {
    set band [expr {$away == 0 ? "register beside pin" : "not beside pin, $away of $bits"}]
  }
  set verdict [verdict $summary]
  if {$verdict ne "meets its budget"} {
    incr misses
  }
  if {$away > 0 || $verdict ne "meets its budget"} {
    puts "port_paths: $group [dict get $summary direction] $band, worst slack [ps [dict get $summary slack]] ps, $verdict"
  }
  set notes {}
  if {[dict get $summary unloaded] > 0} {
    lappend notes "[dict get $summary unloaded] bits without load"
  }
  if {[dict get $summary untimed] > 0} {
    lappend notes "[dict get $summary untimed] bits not timed"
  }
  if {[dict get $summary tied] > 0} {
    lappend notes "[dict get $summary tied] bits tied constant"
  }
  set budget [join [dict get $summary budgets] " / "]
  puts $report [format "%-18s %-4s %-22s %5d %9s %-26s %9s  %s" $group [dict get $summary direction] \
    [expr {$budget eq "" ? "-" : $budget}] $bits [um [dict get $summary farthest]] $band \
    [ps [dict get $summary slack]] [join [concat [list $verdict] $notes] ", "]]
}
puts $report $line
puts $report ""

# Summarize the test, scan and reset ports with their modes
set test_groups [summarize $test_records]
puts $report "Test, scan and reset ports"
puts $report "This run is what the constraints read here give. The func, shift and capture columns restate the three"
puts $report "modes' constraints, and only the mode read here was timed."
puts $report $line
puts $report [format "%-12s %-4s %4s %-19s %-19s %-19s %-19s %9s %9s  %s" Port Dir Bits "This run" Func Shift Capture \
  Farthest Slack Verdict]
puts $report $line
foreach group [lsort -dictionary [dict keys $test_groups]] {
  set summary [dict get $test_groups $group]
  lassign [dict get $test_modes $group] func shift capture
  set cases {}
  foreach record $test_records {
    if {[dict get $record group] eq $group && [dict get $record case] ne "X"} {
      lappend cases "case [dict get $record case]"
    }
  }
  set cases [lsort -unique $cases]
  set this_run [join [concat $cases [dict get $summary budgets]] " / "]
  if {[dict get $summary held] == [dict get $summary bits]} {
    set verdict "not timed, held by case analysis"
  } else {
    set verdict [verdict $summary]
    if {$verdict ne "meets its budget"} {
      incr misses
    }
  }
  puts $report [format "%-12s %-4s %4d %-19s %-19s %-19s %-19s %9s %9s  %s" $group [dict get $summary direction] \
    [dict get $summary bits] $this_run $func $shift $capture [um [dict get $summary farthest]] \
    [ps [dict get $summary slack]] $verdict]
}
puts $report $line
puts $report ""

# List the inputs, one line each
puts $report "Inputs"
puts $report "Endpoints are the registers, clock-gate enables and tile pins that the port's cone reaches. Beyond band"
puts $report "counts those outside the pin's band, with the farthest of them. Test, scan and reset inputs are traced"
puts $report "through every arc, so their cones include what only the test modes reach."
puts $report $line
puts $report [format "%-18s %-10s %5s %9s %-11s %-22s %9s  %s" Port Band Ends Farthest Region "Beyond band" \
  Slack "Worst path to"]
puts $report $line
foreach record $input_lines {
  set farthest [dict get $record farthest]
  set outside [dict get $record outside]
  set worst [dict get $record worst]
  set beyond [expr {[llength $outside] ? "[lindex $outside 0], [um [lindex $outside 1]] [lindex $outside 2]" : "none"}]
  set slack [expr {[llength $worst] ? [ps [lindex $worst 0]] : ([dict get $record case] ne "X" ? "case [dict get $record case]" : "-")}]
  puts $report [format "%-18s %-10s %5d %9s %-11s %-22s %9s  %s" [dict get $record name] [dict get $record band] \
    [dict get $record registers] [um [lindex $farthest 0]] [expr {[llength $farthest] ? [lindex $farthest 1] : "-"}] \
    $beyond $slack [expr {[llength $worst] ? [lindex $worst 2] : "-"}]]
}
puts $report $line
puts $report ""

# List the outputs, one line each
puts $report "Outputs"
puts $report "Driver is the cell found walking back from the pin through buffers and inverters (their count in Buf)."
puts $report "Starts counts the registers and tile pins that start the output's cone."
puts $report $line
puts $report [format "%-18s %-10s %-22s %3s %9s %-11s %6s %9s %9s  %s" Port Band Driver Buf Distance Region \
  Starts Farthest Slack "Driver pin"]
puts $report $line
foreach record $output_lines {
  set farthest [dict get $record farthest]
  set worst [dict get $record worst]
  puts $report [format "%-18s %-10s %-22s %3d %9s %-11s %6d %9s %9s  %s" [dict get $record name] \
    [dict get $record band] [dict get $record driver] [dict get $record through] \
    [um [dict get $record driver_distance]] [expr {[dict get $record driver_region] eq "" ? "-" : [dict get $record driver_region]}] \
    [dict get $record registers] [um [lindex $farthest 0]] [expr {[llength $worst] ? [ps [lindex $worst 0]] : "-"}] \
    [dict get $record driver_name]]
}
puts $report $line
puts $report ""

# List every cone pin, farthest first within each port
puts $report "Cone pins"
puts $report "Every endpoint of an input's cone and every startpoint of an output's cone. A stop is a gate pin where"
puts $report "the cone ends at a constant of this mode. For a port held by case analysis only the 20 farthest are"
puts $report "listed, and the rest are counted by region."
puts $report $line
puts $report [format "%-18s %-4s %9s %-9s %-11s %s" Port Dir Distance Kind Region Pin]
puts $report $line
foreach name $names {
  set lines [lsort -real -decreasing -index 2 [lsearch -all -inline -index 0 -exact $cone_lines $name]]
  set held [expr {[dict exists $held_ports $name] && [llength $lines] > 20}]
  foreach entry [expr {$held ? [lrange $lines 0 19] : $lines}] {
    lassign $entry port direction distance kind region pin
    puts $report [format "%-18s %-4s %9s %-9s %-11s %s" $port $direction [um $distance] $kind $region $pin]
  }
  if {$held} {
    set counts {}
    foreach entry [lrange $lines 20 end] {
      dict incr counts [lindex $entry 4]
    }
    set counts [join [lmap {region count} $counts {string cat "$region $count"}] ", "]
    puts $report [format "%-18s %-4s %d more: %s" $name [lindex $lines 0 1] [expr {[llength $lines] - 20}] $counts]
  }
}
puts $report $line
close $report
puts "port_paths: wrote $reports/3_3_place_ports.txt, $misses port groups miss or are not timed"
