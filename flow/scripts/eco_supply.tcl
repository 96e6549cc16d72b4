source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

# global_connect passes over kept cells, and the test-mode delay cells are kept from the stage that adds them,
# so their supply pins are joined here with the keep lifted for the call. No cell or wire changes.
proc loose_supply_pins {} {
  set loose {}
  foreach inst [[top_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loose
}
set before [llength [loose_supply_pins]]

set kept {}
foreach inst [[top_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set loose [loose_supply_pins]
puts "FLOW-SUPPLY $before supply pins joined to their nets, [llength $loose] left, [llength $kept] kept cells"
if {[llength $loose]} {
  stage_fail "[llength $loose] supply pins on no net: [lrange $loose 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS)/grid_supply_$net.rpt} message]} {
    stage_fail "$net grid: $message"
  }
}

save_stage
