source [file join [file dirname [info script]] load.tcl]

# after the tree the constraints are read with ::clock_tree_built set, so port budgets follow the clock arrivals
proc load_clocked_stage {} {
  set ::clock_tree_built 1
  load_stage
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
  hold_test_chains
  # the reset's max-delay from its pad would otherwise end on the antenna diodes' pins
  set diodes [get_cells -quiet -hierarchical -filter "ref_name == $::env(DIODE_CELL)" *]
  if {[llength $diodes]} {
    set_false_path -to [get_pins -of_objects $diodes]
  }
}

# Delay cells that hold test-mode paths (test_hold_*) are kept as they are. The flow's constraints leave
# test_mode free, so the resizer would take the chain behind the reset pad, which reaches the registers only
# through the test-mode reset bypass, for a setup miss in clk and remove it. Sign-off times that path in its modes.
proc hold_test_chains {} {
  set outputs {}
  foreach inst [[top_block] getInsts] {
    if {[string match test_hold_* [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend outputs [$inst getName]/X
    }
  }
  if {[llength $outputs] && [info exists ::sdc_mode] && $::sdc_mode eq "flow"} {
    set_false_path -setup -through [get_pins $outputs]
  }
  return [llength $outputs]
}

# pins and placement of every cell and net, to find what a repair changed
proc snapshot_layout {} {
  set cells {}
  foreach inst [[top_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set pins {}
  foreach net [[top_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return [list $cells $pins]
}

# wires of every signal net whose pins changed, moved or were resized since the snapshot are taken off
proc unroute_changed { snapshot } {
  lassign $snapshot before_cells before_pins
  set touched 0
  foreach net [[top_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set inst_name [$inst getName]
        if {![dict exists $before_cells $inst_name]
            || [dict get $before_cells $inst_name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  return $touched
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
