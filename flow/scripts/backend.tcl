source [file join [file dirname [info script]] load.tcl]

# after the tree the constraints are read with ::clock_tree_built set, so port budgets follow the clock arrivals
proc load_clocked_stage {} {
  set ::clock_tree_built 1
  load_stage
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

proc slack_line { label } {
  foreach corner $::env(CORNERS) {
    puts [format "FLOW-SLACK %-8s %-5s setup %7.3f tns %9.2f hold %7.3f hold_tns %8.2f" $label $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

proc require_legal { when } {
  if {[catch {check_placement -verbose} message]} {
    stage_fail "placement is not legal $when: $message"
  }
}
