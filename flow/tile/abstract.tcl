# Tile abstract views, one mode and corner per session

source flow/common/open.tcl
set_thread_count 8
set build $::env(TILE_BUILD)
set corner $::env(TILE_CORNER)
set mode $::env(TILE_MODE)
# Input slew budget at the tile boundary (specification, tile boundary), in ps
set input_slew 100

# Time the routed tile on its extracted wires, from the mode's constraints without drivers
set ::clock_tree_built 1
read_sdc $::env(TILE_ABSTRACT_SDC)/mce_tile_$mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)

# Data inputs reach the tile at up to the boundary's input slew, and the view promises its arcs for that slew:
# the slow and typical views time them at the limit (the later arrival inside the tile, for setup), the fast view
# at an ideal edge (the earliest arrival, for hold). The clock keeps an ideal edge in every view.
set data_inputs [all_inputs -no_clocks]
if {$corner ne "fast"} {
  set_input_transition $input_slew $data_inputs
}
puts "abstract: $mode $corner, [llength $data_inputs] data inputs at [expr {$corner eq "fast" ? 0 : $input_slew}] ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Functional views keep the names that the top reads; test modes carry the mode in theirs
if {$mode eq "func"} {
  set view mce_tile_$corner
} else {
  set view mce_tile_${mode}_$corner
}
write_timing_model -library_name $view -cell_name mce_tile $build/$view.lib.tmp

# Every data input pin gets the boundary's slew as its max_transition, in the library's time unit, so that the
# top's repair and sign-off hold each tile input to the slew that the view was timed at
set data_names {}
foreach port $data_inputs {
  lappend data_names [get_full_name $port]
}
set clock_names {}
foreach port [all_inputs] {
  if {[lsearch -exact $data_names [get_full_name $port]] < 0} {
    lappend clock_names [get_full_name $port]
  }
}
puts "abstract: clock inputs $clock_names"

set in [open $build/$view.lib.tmp r]
set text [read $in]
close $in
if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?\s*;} $text -> unit]} {
  error "abstract: no time_unit of 1ps or 1ns in $view.lib"
}
set limit [expr {$unit eq "ps" ? $input_slew : $input_slew / 1000.0}]
set out_lines {}
set group ""
set marked 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
    set group $name
  }
  lappend out_lines $line
  if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent] && $group ne ""} {
    set base [regsub {\[.*$} $group ""]
    set is_clock 0
    foreach clock $clock_names {
      if {$clock eq $group || [regsub {\[.*$} $clock ""] eq $base} {
        set is_clock 1
      }
    }
    if {!$is_clock} {
      lappend out_lines "${indent}max_transition : $limit;"
      incr marked
    }
  }
}
if {$marked == 0} {
  error "abstract: no data input pin found in $view.lib"
}
set out [open $build/$view.lib w]
puts -nonewline $out [join $out_lines "\n"]
close $out
file delete $build/$view.lib.tmp
puts "abstract: $view.lib written, max_transition $limit on $marked input pin or bus groups"

# Write the LEF once, from the functional slow session
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/mce_tile.lef
}
