source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

# The third ECO round: slew and capacitance on the sign-off run's parasitics of the second round, with margins
# for the wires that this round routes again. The second round's reroute lengthened four nets over the slew
# limit (at most by 0.31 ns) and five over 300 fF (at most by 18 fF) after its own repair had cleared them.
# Setup and hold are repaired with the margins of the earlier rounds; no delay chain is added. The sign-off
# command extracts the slow corner at maximum and the fast at minimum RC, which the flow's single set of rules
# does not, so the round reads the sign-off run's own parasitics.
remove_fillers
estimate_parasitics -placement
read_spef -corner slow $::env(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
slack_line signoff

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

# Delay chains of an earlier round stay as they are. The flow's constraints leave test_mode free, so the
# resizer would take the chain behind the reset pad, which only reaches the registers through the test-mode
# reset bypass, for a setup miss in clk and remove it; sign-off's modes time that path at 50 ns.
set chains {}
foreach inst [$block getInsts] {
  if {[string match test_hold_* [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend chains [$inst getName]/X
  }
}
if {[llength $chains]} {
  set_false_path -setup -through [get_pins $chains]
}

# slew and capacitance with margins for the reroute, then setup and hold with the earlier rounds' margins
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
slack_line design
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations \
  -max_buffer_percent $::env(HOLD_MAX_BUFFER_PERCENT)
slack_line repaired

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

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
require_legal "after the repair"

# wires of every net whose pins changed, moved or were resized are built again from a fresh global route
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
