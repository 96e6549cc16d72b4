source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)

# Parasitics come from a session of their own (extract.tcl), since extraction in this session leaves the
# router's patches as non-orthogonal wires that detailed_route then refuses (DRT-1010).
set spef $::env(ECO_SPEF)

# cells and connections before the repair
set block [top_block]
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before_pins {}
foreach net [$block getNets] {
  dict set before_pins [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

# repair on the extracted parasitics, new and changed nets on placement estimates. The resizer cannot rebuild
# buffer trees from a routed design's global routes (RSZ-0074), so setup is repaired by sizing and pin swaps.
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
slack_line routed
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -skip_last_gasp -sequence "sizeup,swap"
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)

# only new and resized cells move in legalization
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

# endpoints that the hold repair leaves (RSZ-0064) get a delay cell in front of the pin, where setup allows
set delay_cell sg13g2_dlygate4sd3_1
set delay_index 0
for {set round 0} {$round < 3} {incr round} {
  set short {}
  foreach corner $::env(CORNERS) {
    foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 500 -endpoint_path_count 1 \
                      -slack_max 0.0] {
      set pin [$path_end pin]
      if {[get_property $pin slack_max] > 1.0} {
        dict set short [get_full_name $pin] $pin
      }
    }
  }
  if {[dict size $short] == 0} {
    break
  }
  dict for {name pin} $short {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_eco_[incr delay_index] \
      -location [list [dbu [$box xMin]] [dbu [$box yMin]]]
  }
  detailed_placement
  puts "FLOW-ECO round $round: delay cells before [dict size $short] hold endpoints"
}
slack_line repaired

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
require_legal "after the repair"

# wires of every net whose pins changed, moved or were resized are routed again
set touched {}
foreach net [$block getNets] {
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
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW-ECO [llength $touched] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS)/eco_congestion.rpt

detailed_route \
  -output_drc $::env(REPORTS)/eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates \
  -verbose 1
puts "FLOW-ROUTE [detailed_route_num_drvs] violations after the repair"

# diodes for what the rerouted wires break come in a stage of their own, since a second detailed_route in this
# session refuses the incremental global route's guides (DRT-0352)
set antennas [check_antennas -report_file $::env(REPORTS)/eco_antenna.rpt]
puts "FLOW-ANTENNA after the repair $antennas nets"

save_stage
