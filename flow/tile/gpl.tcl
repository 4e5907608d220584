# Tile global placement

source flow/common/open.tcl
set build $::env(TILE_BUILD)
set reports $build/reports
file mkdir $reports

# Read the functional constraints, keeping STA's messages about them
utl::teeStringBegin
read_sdc $::env(TILE_SDC)
set sdc_messages [utl::teeStringEnd]

# Place for timing and routability
global_placement -timing_driven -routability_driven -density $::env(TILE_PLACE_DENSITY)

# Connect the supplies of the buffers that timing-driven placement kept
global_connect

# Report timing on placement estimates
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1 > $reports/3_gpl_worst_path.txt

# Check constraints, macros and supplies; any failure stops the stage without a database
set failures {}

check_setup -verbose > $reports/3_gpl_check_setup.txt
set file [open $reports/3_gpl_check_setup.txt]
set check_setup [string trim [read $file]]
close $file
if {$check_setup ne ""} {
  lappend failures "check_setup: [lindex [split $check_setup \n] 0] (see 3_gpl_check_setup.txt)"
}

foreach line [split $sdc_messages \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraints: $line"
  }
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] is not fixed inside the core"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "gpl: $macros macros"

# Cells are not on rows yet, so the grid is checked for its own continuity and the pins logically above
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "gpl: FAIL $failure"
  }
  puts "gpl: [llength $failures] failures"
  write_db $build/3_gpl.failed.odb
  exit 1
}
puts "gpl: constraints, macros and supplies checked clean"

write_db $build/3_gpl.odb
