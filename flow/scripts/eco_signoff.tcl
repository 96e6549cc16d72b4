source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

# The sign-off command extracts the slow corner at maximum and the fast at minimum RC, which the flow's single
# set of rules does not: on the first final database its setup read -0.737 ns where the flow read -0.017 ns.
# This ECO therefore repairs on the sign-off run's own parasitics of the database it starts from.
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

# In shift and capture every input may change at the clock pad's edge, while the clocks reach their registers
# about 2.5 ns (slow) and 1.1 ns (fast) later, and the TDM receivers' clock reaches them 1.5 ns before clk
# reaches the capture unit. Delay cells hold these paths. The chains were sized from the sign-off hold figures
# at both corners, with a delay cell giving 0.65 ns at slow and about 0.28 ns at fast. Round 1 (from the base
# layout) takes the pads, 2.70 and 1.18 ns for the SPI, ping and reset pins and 0.70 and 0.32 ns for the TDM
# pins, and the BIST start synchronizer, 2.01 and 0.90 ns. Round 2 takes the TDM crossings into clk, 1.61 and
# 0.74 ns into the toggle synchronizers, 1.20 and 0.58 ns into the slot registers, 1.02 and 0.46 ns into the
# sample registers.
set delay_cell sg13g2_dlygate4sd3_1
set core [core_box]
set chain_index 0
proc inside_core { x y } {
  global core
  set margin [um 12]
  set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
  set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
  return [list [dbu $x] [dbu $y]]
}
proc chain_before { pattern count } {
  global delay_cell chain_index
  set pins [get_pins -hierarchical $pattern]
  if {[llength $pins] == 0} {
    stage_fail "no pin matches $pattern"
  }
  foreach pin $pins {
    set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [dbu [$box xMin]] [dbu [$box yMin]]] \
        -buffer_name test_hold_$::env(ECO_ROUND)_[incr chain_index]
    }
  }
}
if {$::env(ECO_ROUND) == 1} {
  set input_chains {
    u_pad_spi_cs_n 5 u_pad_spi_sclk 5 u_pad_spi_mosi 5 u_pad_ping_sync 5 u_pad_rst_n 5
    u_pad_tdm_data_0 2 u_pad_tdm_data_1 2 u_pad_tdm_data_2 2 u_pad_tdm_data_3 2 u_pad_tdm_fsync 2
  }
  foreach {pad count} $input_chains {
    set net [pad_net $pad p2c]
    set pin [[[$block findInst $pad] findITerm p2c] getBBox]
    set place [inside_core [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] -location $place \
        -buffer_name test_hold_[incr chain_index]
    }
  }
  set sync_d [$block findInst {u_core/u_mbist/u_sync_start.stage1_q$_DFF_PN0_}]
  if {$sync_d eq "NULL"} {
    stage_fail "no first stage of the BIST start synchronizer"
  }
  set box [$sync_d getBBox]
  for {set i 0} {$i < 4} {incr i} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins [$sync_d getName]/D] \
      -location [list [dbu [$box xMin]] [dbu [$box yMin]]] -buffer_name test_hold_[incr chain_index]
  }
} else {
  chain_before {u_core/u_capture/g_sync*.u_sync.stage1_q$_DFF_PN0_/D} 4
  chain_before {u_core/u_capture/group_slot_q*$_DFFE_PN0P_/D} 3
  chain_before {u_core/u_capture/g_line*.sample_q*$_DFF_PN0_/D} 3
}
puts "FLOW-ECO $chain_index delay cells for test-mode input hold"
slack_line chains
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
