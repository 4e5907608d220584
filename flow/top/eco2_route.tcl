# Top ECO detailed route of a later ECO round: reads TOP_ECO_STAGE_place.odb, writes TOP_ECO_STAGE.odb

set_thread_count $::env(TOP_THREADS)
set build $::env(TOP_BUILD)
set reports $build/reports
set stage $::env(TOP_ECO_STAGE)
read_db $build/${stage}_place.odb
set block [ord::get_db_block]

# Take the wires off the nets of pins that the router found without access in an earlier attempt.
# Those nets were not changed, but the new cells beside them took their access points.
set cleared 0
set no_access [expr {[info exists ::env(TOP_ECO_NO_ACCESS)] ? $::env(TOP_ECO_NO_ACCESS) : ""}]
foreach name [regexp -all -inline {\S+} $no_access] {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm [string map {\\/ /} $name]]
  }
  if {$iterm eq "NULL"} {
    error "eco_route: no pin $name"
  }
  set net [$iterm getNet]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco_route: wires taken off $cleared nets of pins without access"

# Route the open nets on M2 to M7, with pins reached from M1; routed nets keep their wires
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter 64 -output_drc $reports/${stage}_drc.rpt -verbose 1

# Fail the stage on an open net; router markers are counted and left to sign-off
if {![design_is_routed]} {
  error "eco_route: unrouted nets remain"
}
set markers 0
if {[file exists $reports/${stage}_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [read [open $reports/${stage}_drc.rpt]]]]
}
puts "eco_route: $markers router markers"
write_db $build/${stage}.odb
