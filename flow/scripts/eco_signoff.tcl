source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

# a round repairs on the sign-off run's own parasitics of the database it starts from
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $::env(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
slack_line signoff

set block [top_block]
set snapshot [snapshot_layout]
set before_cells [lindex $snapshot 0]

# Rows of single-load rebuffer cells that an earlier repair strung on a path and then gave up on go first: the
# base's global-route repair left 14 in a row before the beamformer's product_q[7] at -0.91 ns.
proc single_rebuffer_load { net } {
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  return [expr {[llength $loads] == 1 && [string match *rebuffer* [[[lindex $loads 0] getInst] getName]]}]
}
set strung {}
foreach inst [$block getInsts] {
  if {![string match *rebuffer* [$inst getName]] || [$inst isDoNotTouch]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  set driver [$input getFirstOutput]
  set after_rebuffer [expr {$driver ne "NULL" && [string match *rebuffer* [[$driver getInst] getName]]
                            && [llength [$input getITerms]] == 2}]
  if {$after_rebuffer || ($output ne "NULL" && [single_rebuffer_load $output])} {
    lappend strung [$inst getName]
  }
}
if {[llength $strung]} {
  remove_buffers {*}$strung
}
puts "FLOW-ECO [llength $strung] strung rebuffer cells removed"
slack_line unstrung

# slew, capacitance, setup and hold with margins over the sign-off figures
repair_design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
slack_line repaired

# only new and resized cells move in legalization, which also readies the placer for the delay cells
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
require_legal "after the repair"

# wires of every net whose pins changed, moved or were resized are built again from a fresh global route
puts "FLOW-ECO [unroute_changed $snapshot] nets routed again"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/eco_signoff_congestion.rpt
detailed_route \
  -output_drc $::env(REPORTS)/eco_signoff_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates \
  -verbose 1
puts "FLOW-ROUTE [detailed_route_num_drvs] violations after the repair"
set antennas [check_antennas -report_file $::env(REPORTS)/eco_signoff_antenna.rpt]
puts "FLOW-ANTENNA after the repair $antennas nets"

save_stage
