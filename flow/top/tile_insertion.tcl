# Clock arrival at the tile's port registers

set build $::env(TOP_BUILD)
set_thread_count $::env(TOP_THREADS)

# Read the slow cells, the tile's final database and its extracted wires, and the constraints of its views.
# These set no driving cell, like the top, whose leaf buffer drives the clock pin over a short wire.
foreach lib $::env(TILE_SLOW_LIBS) {
  read_liberty $lib
}
source $::env(ASAP7_PLATFORM)/liberty_suppressions.tcl
read_db $::env(TILE_DB)
read_spef $::env(TILE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# Find the registers behind the tile's inputs and ahead of its outputs
set inputs [get_ports {in_* out_grant}]
set outputs [get_ports {out_* in_credit stat_malformed}]
set cells [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells] \
  [get_fanin -to $outputs -flat -startpoints_only -only_cells]]
set arrivals {}
set seen {}
foreach cell $cells {
  set name [get_full_name $cell]
  if {[dict exists $seen $name] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
    continue
  }
  dict set seen $name 1
  lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
}
if {[llength $arrivals] == 0} {
  error "tile_insertion: no port registers found"
}

# Write the mean, which the top's tree uses as the tile's insertion delay
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set out [open $::env(TOP_TILE_INSERTION) w]
puts $out [format "# Clock arrival at the tile's port registers at SS, from flow/top/tile_insertion.tcl\nports %d\nmin %.1f\nmax %.1f\nmean %.1f" \
  [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
close $out
puts [format "tile_insertion: %d port registers, %.1f to %.1f ps, mean %.1f ps" [llength $arrivals] \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
