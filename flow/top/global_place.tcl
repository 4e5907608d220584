# Top global placement

set open_database 2_3_scan.odb
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]

# Take the units out of their groups, keeping them as region members. The global placer measures a group's
# region against every fixed instance of the die, so the tiles leave it no free area (GPL-0302) and it never converges.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}

# Place everything around the locked tiles, for the units' arrangement only.
# This pass is not timing-driven: the buffers that it would keep fit its geometry, not the final one.
global_placement -routability_driven -density 0.60 -pad_left 1 -pad_right 1
estimate_parasitics -placement
puts "global_place: first pass"
report_worst_slack -max -digits 1
write_db $build/3_1_gpl_first.odb

# Move each unit, registers and own gates together, into its region. Along each axis a cell keeps its rank
# in the unit, and the ranks are spread evenly over the region, so neighbours stay neighbours and the unit
# fills its region at an even density.
proc spread {insts axis low high} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
  }
  set count [llength $keyed]
  set rank 0
  foreach pair [lsort -integer -index 0 $keyed] {
    set inst [lindex $pair 1]
    set size [expr {$axis == 0 ? [[$inst getMaster] getWidth] : [[$inst getMaster] getHeight]}]
    set place [expr {int($low + ($rank + 0.5) / $count * ($high - $low - $size))}]
    set location [$inst getLocation]
    lset location $axis $place
    $inst setLocation {*}$location
    incr rank
  }
}
# The link output unit is spread link by link, each link over the quarter of the band under its
# queue-manager pins: registers by their name, gates by the link that the floorplan traced them to.
proc link_of {inst} {
  set property [odb::dbIntProperty_find $inst link]
  if {$property ne "NULL"} {
    return [$property getValue]
  }
  if {[regexp {g_row\\?\[(\d)\\?\]} [$inst getName] -> link]} {
    return $link
  }
  return 0
}
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set insts [$region getRegionInsts]
  if {[$region getName] eq "north"} {
    set quarter [expr {([$box xMax] - [$box xMin]) / 4}]
    set links {}
    foreach inst $insts {
      dict lappend links [link_of $inst] $inst
    }
    dict for {link members} $links {
      set left [expr {[$box xMin] + $link * $quarter}]
      spread $members 0 $left [expr {$left + $quarter}]
      spread $members 1 [$box yMin] [$box yMax]
      puts "global_place: link $link of the north unit, [llength $members] cells"
    }
  } else {
    spread $insts 0 [$box xMin] [$box xMax]
    spread $insts 1 [$box yMin] [$box yMax]
  }
  foreach inst $insts {
    $inst setPlacementStatus FIRM
  }
  puts "global_place: unit [$region getName], [llength $insts] cells spread over its region"
}

# Place the shared gates again around the units, then free the units for legalization.
# Incremental placement starts only from unplaced cells, so the shared gates are unplaced first. It is not
# timing-driven, because its virtual repair did not finish within 10 minutes here; placement repair follows.
foreach inst [$block getInsts] {
  if {[$inst getRegion] eq "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus NONE
  }
}
global_placement -incremental -routability_driven -density 0.60 -pad_left 1 -pad_right 1
foreach region [$block getRegions] {
  foreach inst [$region getRegionInsts] {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Report timing on estimated wires
estimate_parasitics -placement
puts "global_place: second pass"
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 > $build/reports/3_1_gpl_paths.txt

write_db $build/3_1_gpl.odb
puts "global_place: wrote $build/3_1_gpl.odb"
