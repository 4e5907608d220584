# Top scan enable tree

# Slew repair had strung the scan enable's loads on chains of up to 25 buffers along the Steiner tree of the whole
# die (2.9 ns from the port to the farthest SE pin at SS on run I, against a capture-mode budget of 3 ns after the
# 2.0 ns input delay). The tree is built here instead: every buffer behind the port's input buffer is taken out,
# and the loads are clustered by halving the larger side of their bounding box, with a buffer at each cluster's
# centre of gravity, level by level, until the port's input buffer drives at most a few. Placement builds it, so
# that its repeaters are placed and routed with the rest (the second ECO round had built it on the routed top).
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}
proc tree_loads {net buffers_var loads_var} {
  upvar $buffers_var buffers $loads_var loads
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      tree_loads [[$inst findITerm Y] getNet] buffers loads
    } else {
      lappend loads $iterm
    }
  }
}
proc bisect {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}
# Connect a load to a net whose driver stands at (dx, dy), with a repeater every 40 um of the distance between
# them: repair_design estimates wires shorter than the router draws them, and on run J the tree's upper wires read
# up to 579 ps of slew at SS
proc far_connect {net iterm x y dx dy prefix} {
  global block
  set pitch [expr {40 * [$block getDbUnitsPerMicron]}]
  set count [expr {int((abs($x - $dx) + abs($y - $dy)) / $pitch)}]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set rx [expr {int($dx + ($x - $dx) * $fraction)}]
    set ry [expr {int($dy + ($y - $dy) * $fraction)}]
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation [expr {$rx - [$master getWidth] / 2}] [expr {$ry - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    [$inst findITerm Y] connect $net
  }
  $iterm connect $net
  return $count
}

# Points are {x y iterm}; returns the new buffers' inputs as points. Loads of the upper levels that stand
# far from their buffer get repeaters.
proc tree_level {points size master prefix {repeat 0}} {
  global block
  set inputs {}
  set index 0
  foreach cluster [bisect $points $size] {
    set sx 0
    set sy 0
    foreach point $cluster {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set x [expr {$sx / [llength $cluster]}]
    set y [expr {$sy / [llength $cluster]}]
    set name ${prefix}_$index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $net
    set load 0
    foreach point $cluster {
      if {$repeat} {
        far_connect $net [lindex $point 2] [lindex $point 0] [lindex $point 1] $x $y ${name}_repeater_$load
      } else {
        [lindex $point 2] connect $net
      }
      incr load
    }
    lappend inputs [list $x $y [$inst findITerm A]]
    incr index
  }
  return $inputs
}


# Take out the scan enable's buffers and build the clustered tree
proc build_scan_enable_tree {tag} {
  global block
  set port_net [[$block findBTerm scan_en] getNet]
  set roots [lmap iterm [$port_net getITerms] {
    expr {[$iterm getIoType] eq "INPUT" && [is_buffer [$iterm getInst]] ? [$iterm getInst] : [continue]}
  }]
  if {[llength $roots] != 1 || [llength [$port_net getITerms]] != 1} {
    error "$tag: scan_en should drive one input buffer, found [llength [$port_net getITerms]] loads"
  }
  set root [lindex $roots 0]
  set root_net [[$root findITerm Y] getNet]
  set buffers {}
  set loads {}
  tree_loads $root_net buffers loads
  set points {}
  foreach iterm $loads {
    lappend points [concat [pin_xy $iterm] [list $iterm]]
    $iterm disconnect
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  puts "$tag: scan_en tree of [llength $buffers] buffers taken out, [llength $loads] loads behind [$root getName]"
  set levels {{24 BUFx6f_ASAP7_75t_R} {10 BUFx12f_ASAP7_75t_R} {8 BUFx16f_ASAP7_75t_R} {8 BUFx16f_ASAP7_75t_R}}
  set level 0
  foreach spec $levels {
    if {[llength $points] <= 6} {
      break
    }
    lassign $spec size master
    set points [tree_level $points $size [[ord::get_db] findMaster $master] scan_en_tree_${level} [expr {$level > 0}]]
    puts "$tag: scan_en tree level $level, [llength $points] buffers of $master"
    incr level
  }
  # In capture mode scan_en may change as early as the reference register's clock edge (0 ns input delay), and
  # a tree this fast left the SE pins' hold at -11.5 ps at FF before routing, against 1.46 ns of setup slack.
  # Two delay cells at the tree's top give it about 35 ps at FF, and cost about 80 ps of that setup slack.
  set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
  set top_net $root_net
  lassign [lindex $points 0] tx ty
  lassign [$root getLocation] rx ry
  for {set index 0} {$index < 2} {incr index} {
    set name scan_en_tree_delay_$index
    set inst [odb::dbInst_create $block $delay_master $name]
    $inst setLocation [expr {$tx - [$delay_master getWidth] / 2}] [expr {$ty - [$delay_master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    if {$index == 0} {
      far_connect $top_net [$inst findITerm A] $tx $ty $rx $ry scan_en_tree_root_repeater
    } else {
      [$inst findITerm A] connect $top_net
    }
    set top_net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm Y] connect $top_net
  }
  foreach point $points {
    [lindex $point 2] connect $top_net
  }
  $root swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  puts "$tag: scan_en tree of $level levels behind 2 delay cells, [$root getName] drives [llength $points]"
}
