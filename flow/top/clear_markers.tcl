# Top ECO: unroute the nets of router markers

set build $::env(TOP_BUILD)
read_db $::env(OPEN_DB)
set block [ord::get_db_block]

# Take the wires off every net that a marker of the previous route names
set channel [open $::env(TOP_ECO_MARKERS)]
set names [lsort -unique [regexp -all -inline {net:\S+} [read $channel]]]
close $channel
set cleared 0
foreach entry $names {
  set name [string range $entry 4 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "clear_markers: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "clear_markers: wires taken off $cleared of [llength $names] nets named by $::env(TOP_ECO_MARKERS)"
write_db $::env(OPEN_DB)
