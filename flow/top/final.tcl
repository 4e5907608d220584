# Top fill, final checks and hand-off files

set_thread_count $::env(TOP_THREADS)
set build $::env(TOP_BUILD)
foreach lib [concat $::env(TOP_TYPICAL_LIBS) [file join [file dirname $::env(TOP_TILE_SLOW_LIB)] mce_tile_typical.lib]] {
  read_liberty $lib
}
source $::env(ASAP7_PLATFORM)/liberty_suppressions.tcl
read_db $build/5_8_hold.odb
source [file join [file dirname [info script]] measure.tcl]

# Measure the routed cells before fill
report_cells final

# Fill every free site, decap first
set fill_masters {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix FILLER_ $fill_masters
global_connect
check_placement -verbose

# Check the grid and the routes once fill stands; the bumps feed the grid in sign-off only, so it has no terminals here
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
if {![design_is_routed]} {
  error "final: unrouted nets remain"
}

# Write the database and the DEF before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# Extract with the platform's rules; ASAP7 has one rule set, so every corner reads the same SPEF
extract_parasitics -ext_model_file $::env(ASAP7_PLATFORM)/rcx_patterns.rules
write_spef $build/6_final.spef
puts "final: wrote $build/6_final.odb, .def, .v, .spef"
