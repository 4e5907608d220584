# Top global placement

set open_database 2_3_scan.odb
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]
set row_height 270

# Place timing-driven and routability-driven around the locked tiles
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# Pull each guided register into its region, spread over the region's rows.
# The placer ignores inclusive regions, so without this the link output registers settle halfway down the spine.
set index 0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set rows [expr {max(1, ([$box yMax] - [$box yMin]) / $row_height - 1)}]
  set moved 0
  foreach inst [$region getRegionInsts] {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set inside_x [expr {$x >= [$box xMin] && $x + $width <= [$box xMax]}]
    set inside_y [expr {$y >= [$box yMin] && $y + $row_height <= [$box yMax]}]
    if {!$inside_x || !$inside_y} {
      set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
      if {!$inside_y} {
        set y [expr {[$box yMin] + ($index % $rows) * $row_height}]
      }
      $inst setLocation $x $y
      incr moved
      incr index
    }
  }
  puts "global_place: region [$region getName] moved $moved of [llength [$region getRegionInsts]] registers inside"
}

# Legalize, which keeps every guided register inside its region.
# The gates around a moved register stay where the first pass left them, so repair buffers the long nets.
detailed_placement

# Report timing on estimated wires
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

write_db $build/3_1_gpl.odb
puts "global_place: wrote $build/3_1_gpl.odb"
