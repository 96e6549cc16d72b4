set ::project_root [file dirname [file dirname [file normalize [info script]]]]
# the signed-off layout is the last ECO round of the flow; CHECK_VARIANT names another
set ::check_variant eco3
if {[info exists ::env(CHECK_VARIANT)]} {
  set ::check_variant $::env(CHECK_VARIANT)
}
set ::flow_results [file join $::project_root build/flow/results/ihp-sg13g2/queich_usbl $::check_variant]

# stage order: 3_1_gpl < 3_place < 4_cts < 6_final
proc stage_key { name } {
  if {![regexp {^(\d+)_(?:(\d+)_)?[A-Za-z]} $name -> major minor]} {
    return -1
  }
  if {$minor eq ""} {
    set minor 100
  }
  return [expr {$major * 1000 + $minor}]
}

# The flow's own stage outputs, so that experiments left in the results folder are never read.
proc stage_names {} {
  set names {6_final}
  set handle [open [file join $::project_root flow/stages.mk]]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\$\(RESULTS\)/([0-9][^:/ ]*)\.odb:} $line -> name]} {
      lappend names $name
    }
  }
  close $handle
  return $names
}

proc latest_database { {at_least ""} } {
  set best ""
  set best_key -1
  foreach name [stage_names] {
    set key [stage_key $name]
    set path [file join $::flow_results $name.odb]
    if {$key > $best_key && [file exists $path] && ($at_least eq "" || $key >= [stage_key $at_least])} {
      set best $path
      set best_key $key
    }
  }
  return $best
}
