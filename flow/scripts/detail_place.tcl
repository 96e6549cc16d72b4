source [file join [file dirname [info script]] load.tcl]
load_stage

detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  stage_fail "placement is not legal: $message"
}

# no unconstrained endpoint in the flow's constraints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $::env(REPORTS)/place_check_setup.txt
set check_file [open $::env(REPORTS)/place_check_setup.txt]
set check_text [string trim [read $check_file]]
close $check_file
if {$check_text ne ""} {
  puts $check_text
  stage_fail "check_setup finds unconstrained endpoints"
}

report_units $::env(REPORTS)/place_cells.txt

save_stage
