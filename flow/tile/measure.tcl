# Cell counts and areas shared by the tile's stages

# Count the hold buffers that repair_timing has added, by their names
proc hold_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort $names]
}

# Area of the placed cells in um2, fill left out
proc cell_area {{pattern *}} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match DECAP* [$master getName]]} {
      continue
    }
    if {[string match $pattern [$inst getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}

# Report the hold buffers added in one mode against the tile's cell area
proc report_hold_buffers {mode before} {
  set added 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match hold* $name] && [lsearch -exact -sorted $before $name] < 0} {
      set master [$inst getMaster]
      incr added
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set total [cell_area]
  puts [format "hold: mode %s, %d buffers added, %.2f um2, %.2f%% of %.1f um2 of cells" \
    $mode $added $area [expr {100 * $area / $total}] $total]
}

# Report cells, clock buffers, cell area and utilization of the core, taps counted and fill left out
proc report_cells {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set cells 0
  set tree 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    incr cells
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr tree
    }
  }
  set area [cell_area]
  puts [format "%s: %d cells with taps, %d tree cells, area %.1f um2, core %.1f um2, utilization %.1f%%" \
    $stage $cells $tree $area $core_area [expr {100 * $area / $core_area}]]
}
