# Top abstract with its supply pins

set_thread_count 4
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set bump_layer [[ord::get_db_tech] findLayer $::env(HANDOFF_BUMP_LAYER)]

# Give each rail a pin of its straps on the bump layer. The top's database has no supply terminals, because the
# bumps feed the grid from outside, so they are made here in memory only and never written back.
foreach {rail use} {VDD POWER VSS GROUND} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    error "top_lef: no net $rail"
  }
  set term [odb::dbBTerm_create $net $rail]
  $term setIoType INOUT
  $term setSigType $use
  set pin [odb::dbBPin_create $term]
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $bump_layer} continue
      odb::dbBox_create $pin $bump_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  $pin setPlacementStatus FIRM
  if {$straps == 0} {
    error "top_lef: $rail has no strap on $::env(HANDOFF_BUMP_LAYER)"
  }
  puts "top_lef: $rail pin of $straps straps on $::env(HANDOFF_BUMP_LAYER)"
}

# Cover every layer that the top or its tiles use, as the tile's abstract does
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
puts "top_lef: wrote $::env(HANDOFF_OUT)"
