source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

# A metal ECO on the final database of eco3. The tree builder left one read register of bank 4 on a trunk net of
# the core clock, 725 um from the trunk buffer, where the sign-off run on eco3 read a clock slew of 151.45 ps at
# the typical corner against 150 ps (148.97 ps on eco2). Its five sibling read registers sit on the leaf buffer
# 27 um away, which has six sinks: the register joins them, so it has the same clock latency as they have, and
# the leaf stays within the fanout limit of 8. No cell is added, moved or resized.
set moves {
  {u_core/g_bank\[4\].u_port.rdata\[6\]$_DFF_PN0_} CLK clkbuf_leaf_11_core_clk_regs
}
set fanout_limit 8

set block [top_block]
set touched {}
foreach {sink pin leaf} $moves {
  set inst [$block findInst $sink]
  set buffer [$block findInst $leaf]
  if {$inst eq "NULL" || $buffer eq "NULL"} {
    stage_fail "no instance $sink or $leaf"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set new [[$buffer findITerm X] getNet]
  if {$old eq "NULL" || $new eq "NULL" || [$old getSigType] ne "CLOCK" || [$new getSigType] ne "CLOCK"} {
    stage_fail "$sink/$pin or $leaf/X is not on a clock net"
  }
  set sinks [expr {[llength [$new getITerms]] - 1}]
  if {$sinks + 1 > $fanout_limit} {
    stage_fail "$leaf drives $sinks sinks already"
  }
  $iterm disconnect
  $iterm connect $new
  puts "FLOW-ECO $sink/$pin from [$old getName] to [$new getName] ([expr {$sinks + 1}] sinks)"
  lappend touched $old $new
}

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "FLOW-ECO [llength [lsort -unique $touched]] nets routed again"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/eco_clock_leaf_congestion.rpt
detailed_route \
  -output_drc $::env(REPORTS)/eco_clock_leaf_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
  -save_guide_updates \
  -verbose 1
puts "FLOW-ROUTE [detailed_route_num_drvs] violations after the ECO"
set antennas [check_antennas -report_file $::env(REPORTS)/eco_clock_leaf_antenna.rpt]
puts "FLOW-ANTENNA after the ECO $antennas nets"
estimate_parasitics -placement
slack_line leaf

save_stage
