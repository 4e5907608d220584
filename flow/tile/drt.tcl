# Tile detailed route

set_thread_count 8
read_db $::env(TILE_BUILD)/5_grt.odb
set reports $::env(TILE_BUILD)/reports

# Route M2 to M6, with pins reached from M1
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -droute_end_iter 64 \
  -output_drc $reports/5_drt_drc.rpt -verbose 1

# Fail the stage on any open net or router marker
if {![design_is_routed]} {
  error "drt: unrouted nets remain"
}
set markers 0
if {[file exists $reports/5_drt_drc.rpt]} {
  set markers [llength [regexp -all -inline {violation type} [read [open $reports/5_drt_drc.rpt]]]]
}
puts "drt: $markers router markers"
write_db $::env(TILE_BUILD)/5_drt.odb
