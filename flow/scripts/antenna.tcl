source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

proc route_again {} {
  detailed_route \
    -output_drc $::env(REPORTS)/antenna_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -save_guide_updates \
    -verbose 1
}

# diodes for what the routed wires still break, then the touched nets are routed again
set round 0
set routed 0
set violations [check_antennas -report_file $::env(REPORTS)/antenna_$round.rpt]
puts "FLOW-ANTENNA round $round $violations nets"
while {$violations > 0 && $round < $::env(ANTENNA_ROUNDS)} {
  incr round
  if {![repair_antennas $::env(DIODE_CELL) -ratio_margin 10]} {
    break
  }
  require_legal "after diode insertion"
  route_again
  set routed 1
  set violations [check_antennas -report_file $::env(REPORTS)/antenna_$round.rpt]
  puts "FLOW-ANTENNA round $round $violations nets"
}
# the router's count exists only once it has run in this session
if {$routed} {
  puts "FLOW-ROUTE [detailed_route_num_drvs] violations after antenna repair"
} else {
  puts "FLOW-ROUTE no antenna repair: the wires are those of the stage before"
}

save_stage
