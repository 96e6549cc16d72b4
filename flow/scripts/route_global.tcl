source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

# Metal2 crowding slows detailed routing most, so it keeps the largest reserve
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

set congestion_file $::env(REPORTS)/route_congestion.rpt
global_route -allow_congestion -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $congestion_file -verbose

# overflow judged before any detailed routing
proc overflow_markers { file_name } {
  set count 0
  if {[file exists $file_name]} {
    set handle [open $file_name]
    foreach line [split [read $handle] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}
set overflow [overflow_markers $congestion_file]
puts "FLOW-OVERFLOW $overflow congested edges before antenna repair"
if {$overflow > $::env(MAX_OVERFLOW)} {
  write_db [file rootname $::env(STAGE_OUT)]_congested.odb
  stage_fail "global route leaves $overflow congested edges, more than $::env(MAX_OVERFLOW)"
}

# repair on global-route parasitics, each step legalized and rerouted incrementally
estimate_parasitics -global_routing
slack_line groute
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/route_congestion_design.rpt
estimate_parasitics -global_routing
slack_line design

repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
global_route -start_incremental
detailed_placement
require_legal "after repair on global-route parasitics"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/route_congestion_timing.rpt
estimate_parasitics -global_routing
slack_line timing
set overflow [overflow_markers $::env(REPORTS)/route_congestion_timing.rpt]
puts "FLOW-OVERFLOW $overflow congested edges after repair"
if {$overflow > $::env(MAX_OVERFLOW)} {
  stage_fail "global route leaves $overflow congested edges after repair, more than $::env(MAX_OVERFLOW)"
}

# antenna diodes, legalized and routed into the global route
repair_antennas $::env(DIODE_CELL) -iterations 5 -ratio_margin 30
require_legal "after antenna repair"
puts "FLOW-DIODES [llength [insts_of_master $::env(DIODE_CELL)]] antenna diodes"

estimate_parasitics -global_routing
slack_line antenna
report_units $::env(REPORTS)/route_cells.txt

save_stage
