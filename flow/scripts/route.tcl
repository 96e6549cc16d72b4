source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $::env(REPORTS)/route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "FLOW-ROUTE $violations violations after detailed routing"

save_stage
