# Top timing view of one mode and corner

set_thread_count 4
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source $::env(ASAP7_PLATFORM)/liberty_suppressions.tcl
read_db $::env(HANDOFF_DB)

# Time the routed top on its extracted wires, with the tiles by their views of the same mode and corner, from
# constraints without driving cells. Only one corner is loaded, because with several every view took the slow
# clock-to-output.
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the view, named after its file
write_timing_model -library_name $::env(HANDOFF_VIEW) -cell_name mce_top $::env(HANDOFF_OUT)
puts "liberty: wrote $::env(HANDOFF_VIEW)"
