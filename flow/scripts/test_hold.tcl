source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage
set mode $::env(MODE)

# in an ECO round the sign-off run's parasitics time the database, and new nets get estimates
remove_fillers
estimate_parasitics -placement
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  read_spef -corner slow $::env(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
}
slack_line $mode

# Hold in the test mode with the functional margin. Inputs change at the clock pad's edge in shift and capture
# while the tree delays the clocks, so the pads and the crossings that capture times need delay of their own.
# earlier delay cells stay open to this repair, which may add to them, and are kept again after it
foreach inst [[top_block] getInsts] {
  if {[string match test_hold_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
set snapshot [snapshot_layout]
set before [lsort [dict keys [lindex $snapshot 0]]]
set margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : $::env(HOLD_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $margin -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

# the new delay cells are named for the mode and kept from later setup repair in the flow's constraints
set added 0
set prefix test_hold_${mode}[expr {[info exists ::env(ECO_ROUND)] ? "_eco$::env(ECO_ROUND)" : ""}]_
foreach inst [[top_block] getInsts] {
  if {[lsearch -exact -sorted $before [$inst getName]] < 0} {
    $inst rename $prefix[incr added]
  }
}
# global_connect passes over kept cells, so the delay cells join their supply nets here, before they are kept
global_connect
require_supply_pins "after $mode hold repair"
hold_test_chains
puts "FLOW-HOLD $mode $added delay cells"

# only the new cells move
set locked {}
foreach inst [[top_block] getInsts] {
  if {![string match $prefix* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
require_legal "after $mode hold repair"
puts "FLOW-ECO [unroute_changed $snapshot] nets to route again"
slack_line ${mode}_held

save_stage
