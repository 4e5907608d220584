# Top hold and setup of one mode on the extracted wires of the routed hold ECO

source [file join [file dirname [info script]] corners.tcl]
set reports $build/reports

# Time the mode with the parasitics that sign-off reads at both corners
set ::clock_tree_built 1
foreach pass {wires loads} {
  read_spef -corner slow $::env(TOP_SPEF)
  read_spef -corner fast $::env(TOP_SPEF)
  if {$pass eq "wires"} {
    read_sdc constraints/mce_top_$mode.sdc
    set_propagated_clock [all_clocks]
  }
}
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
  > $reports/5_5_hold_${mode}_after.txt
report_check_types -max_slew -violators > $reports/5_5_hold_${mode}_slew_after.txt
set channel [open $reports/5_5_hold_${mode}_slew_after.txt]
set slow [regexp -all {\(VIOLATED\)} [read $channel]]
close $channel
puts [format "hold_judge: mode %s, hold %.1f ps at FF, setup %.1f ps at SS, %d pins over the slew limit, on extracted\
  wires" $mode [sta::worst_slack -min] [sta::worst_slack -max] $slow]
