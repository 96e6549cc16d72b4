source [file join [file dirname [info script]] backend.tcl]
read_views
read_db $::env(STAGE_IN)
set mode $::env(MODE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $::env(SPEF)]_$corner.spef
}

set report [open $::env(REPORTS)/routed_timing_$mode.txt w]
foreach corner $::env(CORNERS) {
  set line [format "mode %-8s corner %-5s setup_wns %7.3f setup_tns %9.2f hold_wns %7.3f hold_tns %8.2f" $mode $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  puts $report $line
  puts "FLOW-TIMING $line"
}
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -corner slow -digits 3 \
  > $::env(REPORTS)/routed_paths_$mode.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -corner fast -digits 3 \
  >> $::env(REPORTS)/routed_paths_$mode.txt
