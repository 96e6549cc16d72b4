source [file join [file dirname [info script]] load.tcl]
read_views
read_db $::env(STAGE_IN)
set mode $::env(MODE)
read_sdc $::env(MODE_SDC)
source [file join $::flow_scripts rc.tcl]
estimate_parasitics -placement

# slacks come back in seconds
proc slack_summary { delay } {
  set worst inf
  set total 0.0
  set failing 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
    set slack [expr {[$path_end slack] * 1e9}]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
    incr failing
  }
  if {!$failing} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {[$path_end slack] * 1e9}]
    }
  }
  return [list $worst $total $failing]
}

set report [open $::env(REPORTS)/place_timing_$mode.txt w]
lassign [slack_summary max] setup_wns setup_tns setup_failing
lassign [slack_summary min] hold_wns hold_tns hold_failing
set line [format "mode %-8s setup_wns %7.3f setup_tns %9.2f setup_failing %6d hold_wns %7.3f hold_failing %6d" \
  $mode $setup_wns $setup_tns $setup_failing $hold_wns $hold_failing]
puts $report $line
puts "FLOW-TIMING $line"

# failing endpoints by unit, the unit being the instance below u_core
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_full_name [[$path_end vertex] pin]]
  set unit $pin
  regexp {^u_core/(g_[a-z]+\[\d+\]|[A-Za-z0-9_]+)} $pin -> unit
  set slack [expr {[$path_end slack] * 1e9}]
  if {![dict exists $units $unit]} {
    dict set units $unit [list 0 0.0]
  }
  lassign [dict get $units $unit] count worst
  dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
puts $report "\nfailing setup endpoints by unit"
dict for {unit figures} $units {
  puts $report [format "  %-28s %6d endpoints  worst %8.3f ns" $unit {*}$figures]
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -format short \
  -digits 3 >> $::env(REPORTS)/place_timing_$mode.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} \
  -digits 3 >> $::env(REPORTS)/place_timing_$mode.txt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -digits 3 >> $::env(REPORTS)/place_timing_$mode.txt
