# Hand-off constraints of one mode

set_thread_count 4
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
source $::env(ASAP7_PLATFORM)/liberty_suppressions.tcl
read_db $::env(HANDOFF_DB)

# Read the constraints on the extracted wires, so that the port budgets take their reference register from the
# routed clock arrivals as in sign-off; the SPEF is read again after them, since the SDC sets the port loads
set ::clock_tree_built 1
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Record the worst slacks, which the constraints read back from the written file must give again
set setup [sta::format_time [sta::worst_slack_cmd max] 2]
set hold [sta::format_time [sta::worst_slack_cmd min] 2]
puts "sdc: $::env(HANDOFF_SDC) setup $setup hold $hold"
set slacks [open $::env(HANDOFF_SLACKS) w]
puts $slacks "setup $setup hold $hold"
close $slacks

# Write the constraints flat, with every variable, loop and reference register resolved
if {[info exists ::env(HANDOFF_OUT)]} {
  write_sdc -digits 4 -no_timestamp $::env(HANDOFF_OUT)
  puts "sdc: wrote $::env(HANDOFF_OUT)"
}
