# Top detailed placement and repair

set open_database 3_2_scan.odb
source [file join [file dirname [info script]] timing.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
set block [ord::get_db_block]

# Legalize the stitched placement
detailed_placement
estimate_parasitics -placement
puts "place: after legalization"
report_worst_slack -max -digits 1
report_tns -digits 1

# Free the scan enable and test mode, which the functional constraints hold low, so that their loads get
# buffer trees. The case analysis returns before setup repair, so that functional timing alone drives it.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs

# Buffer the spine buses from each row's merge to the north band with a repeater every 100 um on the line from
# the merge register to its far loads. These wires run up to 230 um, and left to repair on the routed top the worst
# read 707.5 ps of slew at SS (run K). A repeater on every wire over 60 um of the whole top raised the placed
# global-route overflow from 360 to 2,804, and one every 70 um on these buses alone from 289 to 1,495 (top pass 4,
# placement trials), so the spacing is the longest that still splits the row 0 and row 1 buses.
set spacing 100
set pitch [expr {$spacing * [$block getDbUnitsPerMicron]}]
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set repeaters 0
set buses 0
foreach inst [$block getInsts] {
  if {![regexp {^g_row\[\d\]\.u_copy_merge\.merge_copy\[\d+\]} [string map {\\ {}} [$inst getName]]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set driver [$inst findITerm QN]
  set net [$driver getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [pin_xy $driver] dx dy
  set far {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    lassign [pin_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $pitch} {
      lappend far $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {[llength $far] == 0} {
    continue
  }
  set x [expr {$sx / [llength $far]}]
  set y [expr {$sy / [llength $far]}]
  set count [expr {int((abs($x - $dx) + abs($y - $dy)) / $pitch)}]
  set source $net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set name [$inst getName]_spine_repeater_$index
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set repeater [odb::dbInst_create $block $repeater_master $name]
    $repeater setLocation [expr {int($dx + ($x - $dx) * $fraction) - [$repeater_master getWidth] / 2}] \
      [expr {int($dy + ($y - $dy) * $fraction) - [$repeater_master getHeight] / 2}]
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $source
    set source [odb::dbNet_create $block ${name}_net]
    [$repeater findITerm Y] connect $source
    incr repeaters
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $source
  }
  incr buses
}
puts "place: $repeaters spine repeaters on $buses merge outputs, one every $spacing um"
repair_design -slew_margin 20 -cap_margin 20

# Build the scan enable's clustered tree, replacing the buffers that repair gave it
build_scan_enable_tree place
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize with a wider reach than the default 500 sites (27 um), which left one repair buffer without a legal
# site (top pass 4)
detailed_placement -max_displacement {80 30}
estimate_parasitics -placement
puts "place: after repair_design"
report_worst_slack -max -digits 1
report_tns -digits 1

# Repair setup at the slow corner with the tile's slow view; the worst third of the failing endpoints bounds the run
repair_timing -setup -repair_tns 30
detailed_placement
check_placement -verbose
global_connect

write_db $build/3_3_place.odb
puts "place: wrote $build/3_3_place.odb"
