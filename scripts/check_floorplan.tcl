source [file join [file dirname [info script]] .. flow scripts load.tcl]
read_db $::env(STAGE_IN)

set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass { message } {
  puts "ok   $message"
}

set block [top_block]
set core [core_box]
set core_x [dbu [$core xMin]]
set core_y [dbu [$core yMin]]
proc relative { inst } {
  global core_x core_y
  set box [$inst getBBox]
  return [list [expr {[dbu [$box xMin]] - $core_x}] [expr {[dbu [$box yMin]] - $core_y}] \
    [expr {[dbu [$box xMax]] - $core_x}] [expr {[dbu [$box yMax]] - $core_y}]]
}

# utilization of cells without fill and decap, plus macros, over the core less the keep-out
set keepout $::env(KEEPOUT_SIDE)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match CORE* [$master getType]] && ![string match sg13g2_fill* [$master getName]]
            && ![string match sg13g2_decap* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[dbu [$core dx]] * [dbu [$core dy]] - $keepout * $keepout}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2), target 52%%" \
  $utilization $cell_area $macro_area $core_area]
# the outline is fixed at RTL freeze from this figure, so until then it is reported and not held
if {[info exists ::env(UTILIZATION_MAX)] && $utilization > $::env(UTILIZATION_MAX)} {
  fail [format "utilization %.1f%% over %s%%" $utilization $::env(UTILIZATION_MAX)]
}

# keep-out empty and blocked
set keepout_x [expr {[$core xMax] - [um $keepout]}]
set keepout_y [expr {[$core yMax] - [um $keepout]}]
proc in_keepout { x1 y1 x2 y2 } {
  global keepout_x keepout_y core
  return [expr {$x2 > $keepout_x && $y2 > $keepout_y && $x1 < [$core xMax] && $y1 < [$core yMax]}]
}
set intruders 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    incr intruders
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        incr intruders
      }
    }
  }
  # each routed segment and via of the net (the wire's own bounding box is not readable from Tcl)
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set box [$path_shape cget -shape]
        if {[in_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          incr intruders
        }
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells or wires in the keep-out"
} else {
  pass "keep-out empty"
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    set placement_blocked 1
  }
}
set routing_blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_x && [$box yMin] <= $keepout_y && [$box xMax] >= [$core xMax] && [$box yMax] >= [$core yMax]} {
    lappend routing_blocked [[$box getTechLayer] getName]
  }
}
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getName]
  }
}
set open_layers {}
foreach layer $routing_layers {
  if {$layer ni $routing_blocked} {
    lappend open_layers $layer
  }
}
if {!$placement_blocked || [llength $open_layers]} {
  fail "keep-out not blocked: placement [expr {$placement_blocked ? "blocked" : "open"}], open layers $open_layers"
} else {
  pass "keep-out blocked for placement and on every routing layer"
}

# pads on their edges, each with a filler on both sides
set pad_edges {
  west  {clk rst_n tdm_bclk tdm_fsync tdm_data_0 tdm_data_1 tdm_data_2 tdm_data_3 vdd_w vss_w iovdd_w iovss_w}
  north {spi_sclk spi_cs_n spi_mosi spi_miso irq ping_sync vdd_n vss_n iovdd_n iovss_n}
  south {jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n test_mode scan_en scan_in_0 scan_in_1 scan_in_2
         scan_out_0 scan_out_1 scan_out_2 vdd_s vss_s iovdd_s iovss_s}
  east  {scan_in_3 scan_in_4 scan_in_5 scan_out_3 scan_out_4 scan_out_5 vdd_e0 vdd_e1 vss_e0 vss_e1 iovdd_e iovss_e}
}
proc edge_of { inst } {
  global core
  set box [$inst getBBox]
  if {[$box xMax] <= [$core xMin]} { return west }
  if {[$box xMin] >= [$core xMax]} { return east }
  if {[$box yMax] <= [$core yMin]} { return south }
  if {[$box yMin] >= [$core yMax]} { return north }
  return inside
}
set planned {}
set misplaced 0
dict for {edge pads} $pad_edges {
  foreach pad $pads {
    set inst [$block findInst u_pad_$pad]
    lappend planned u_pad_$pad
    if {$inst eq "NULL"} {
      fail "pad u_pad_$pad missing"
      incr misplaced
    } elseif {[edge_of $inst] ne $edge} {
      fail "pad u_pad_$pad on the [edge_of $inst] edge, planned $edge"
      incr misplaced
    }
  }
}
set pads [insts_of_master sg13g2_IOPad*]
foreach inst $pads {
  if {[$inst getName] ni $planned} {
    fail "pad [$inst getName] is not in the plan"
    incr misplaced
  }
}
foreach inst $pads {
  set box [$inst getBBox]
  foreach other $pads {
    set near [$other getBBox]
    if {$other ne $inst && [edge_of $inst] eq [edge_of $other]
        && [$box xMin] <= [$near xMax] && [$near xMin] <= [$box xMax]
        && [$box yMin] <= [$near yMax] && [$near yMin] <= [$box yMax]} {
      fail "pads [$inst getName] and [$other getName] abut with no filler between"
      incr misplaced
    }
  }
}
if {!$misplaced} {
  pass "[llength $pads] pads on their planned edges, none abutting"
}

# every core supply pad strapped from its core-side pins to the ring of its net
proc box_rect { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc overlap_rect { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  if {max($ax1, $bx1) >= min($ax2, $bx2) || max($ay1, $by1) >= min($ay2, $by2)} {
    return {}
  }
  return [list [expr {max($ax1, $bx1)}] [expr {max($ay1, $by1)}] [expr {min($ax2, $bx2)}] [expr {min($ay2, $by2)}]]
}
proc inside_rect { inner outer } {
  lassign $inner ix1 iy1 ix2 iy2
  lassign $outer ox1 oy1 ox2 oy2
  return [expr {$ix1 >= $ox1 && $iy1 >= $oy1 && $ix2 <= $ox2 && $iy2 <= $oy2}]
}
# joined on the same layer, or through a TopVia2 cut inside the overlap
proc joined { layer_a rect_a layer_b rect_b cuts } {
  set common [overlap_rect $rect_a $rect_b]
  if {$common eq ""} {
    return 0
  }
  if {$layer_a eq $layer_b} {
    return 1
  }
  foreach cut $cuts {
    if {[inside_rect $cut $common]} {
      return 1
    }
  }
  return 0
}
set supply_pads [concat [insts_of_master sg13g2_IOPadVdd] [insts_of_master sg13g2_IOPadVss]]
set top_shapes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set near {}
  foreach inst $supply_pads {
    lappend near [box_rect [$inst getBBox]]
  }
  set straps {}
  set rings {}
  set cuts {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getTopLayer] getName] eq "TopMetal2" && [[$via getBottomLayer] getName] eq "TopMetal1"} {
          lappend cuts [box_rect $box]
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {TopMetal1 TopMetal2}} {
        continue
      }
      if {[$box getWireShapeType] eq "RING"} {
        lappend rings [list $layer [box_rect $box]]
      } else {
        lappend straps [list $layer [box_rect $box]]
      }
    }
  }
  dict set top_shapes $net_name [list $straps $rings $cuts]
}
set unstrapped {}
foreach inst $supply_pads {
  set pin [expr {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net_name [[[$inst findITerm $pin] getNet] getName]
  lassign [dict get $top_shapes $net_name] straps rings cuts
  set pins {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      # the bond-side pin lies within 10 um of the pad's outer edge
      if {$layer in {TopMetal1 TopMetal2} && [$box yMin] >= 10000} {
        lappend pins [list $layer [pad_to_die $inst $box]]
      }
    }
  }
  set found 0
  foreach strap $straps {
    lassign $strap strap_layer strap_rect
    set to_pad 0
    foreach item $pins {
      lassign $item pin_layer pin_rect
      if {[joined $strap_layer $strap_rect $pin_layer $pin_rect $cuts]} {
        set to_pad 1
      }
    }
    if {!$to_pad} {
      continue
    }
    foreach item $rings {
      lassign $item ring_layer ring_rect
      if {[joined $strap_layer $strap_rect $ring_layer $ring_rect $cuts]} {
        set found 1
      }
    }
  }
  if {!$found} {
    lappend unstrapped [$inst getName]
  }
}
if {[llength $supply_pads] != 10} {
  fail "[llength $supply_pads] core supply pads, the pad plan has 10"
} elseif {[llength $unstrapped]} {
  fail "core supply pads with no strap to their ring: $unstrapped"
} else {
  pass "all 10 core supply pads strapped to the ring of their net"
}

# macro rows, columns and orientations
set macro_plan {
  0 {0 MX west} 1 {0 MX east} 6 {393 R0 west} 2 {393 R0 east}
  7 {605 MX west} 3 {605 MX east} 4 {998 R0 west} 5 {998 R0 east}
}
set core_width [dbu [$core dx]]
set macro_faults 0
foreach inst [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    fail "no bank index in [$inst getName]"
    incr macro_faults
    continue
  }
  lassign [dict get $macro_plan $bank] row_y orient column
  lassign [relative $inst] x1 y1 x2 y2
  set faults {}
  if {abs($y1 - $row_y) > 4} {
    lappend faults "row at y $y1, planned $row_y"
  }
  if {[$inst getOrient] ne $orient} {
    lappend faults "orientation [$inst getOrient], planned $orient"
  }
  if {$column eq "east" && $core_width - $x2 > 1} {
    lappend faults "east column not flush with the core edge"
  }
  if {$column eq "west" && $x1 > 1} {
    lappend faults "west column not flush with the core edge"
  }
  if {[llength $faults]} {
    fail "bank $bank: [join $faults {, }]"
    incr macro_faults
  }
}
foreach inst [insts_of_master RM_IHPSG13_1P_512x16_c2_bm_bist] {
  lassign [relative $inst] x1 y1 x2 y2
  if {$x2 > 785 || $x1 < 500 || $y1 < 1189 || $y1 > 1250 || [$inst getOrient] ne "MX"} {
    fail "replica not beside the spine's mouth with its pins north"
    incr macro_faults
  }
}
if {!$macro_faults} {
  pass "nine macros in their rows, columns and orientations"
}

# read registers within 60 um of their macro's data pins
set far_registers 0
set read_registers 0
foreach macro [insts_of_master RM_IHPSG13_*] {
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    foreach load [[$iterm getNet] getITerms] {
      if {[[$load getMTerm] getName] ne "D"} {
        continue
      }
      set box [[$load getInst] getBBox]
      set distance [dbu [expr {abs(([$box xMin] + [$box xMax]) / 2 - ([$pin xMin] + [$pin xMax]) / 2)
                               + abs(([$box yMin] + [$box yMax]) / 2 - ([$pin yMin] + [$pin yMax]) / 2)}]]
      incr read_registers
      if {$distance > 60} {
        incr far_registers
      }
    }
  }
}
if {$read_registers != 528 || $far_registers} {
  fail "$far_registers of $read_registers read registers lie more than 60 um from their data pins (528 planned)"
} else {
  pass "all $read_registers read registers within 60 um of their data pins"
}

# once the tree is built, every read register hangs on a leaf of it, a clock net that feeds no buffer
set tree_built 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    set tree_built 1
    break
  }
}
if {$tree_built} {
  set on_trunk {}
  foreach macro [insts_of_master RM_IHPSG13_*] {
    foreach iterm [$macro getITerms] {
      if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getName] ne "D"} {
          continue
        }
        set clock [[[$load getInst] findITerm CLK] getNet]
        foreach sink [$clock getITerms] {
          # the tree builder's dummy loads drive nothing
          if {[$sink isInputSignal] && [string match sg13g2_buf* [[[$sink getInst] getMaster] getName]]
              && [[[$sink getInst] findITerm X] getNet] ne "NULL"} {
            lappend on_trunk [[$load getInst] getName]
            break
          }
        }
      }
    }
  }
  if {[llength $on_trunk]} {
    fail "[llength $on_trunk] read registers on trunk clock nets: [lrange $on_trunk 0 4]"
  } else {
    pass "every read register on a leaf of the clock tree"
  }
} else {
  puts "     read registers' clock leaves: no clock tree yet, not checked"
}

# scan chains, traced from each scan_in pad to its scan_out pad
set clock_pads {u_pad_clk clk u_pad_tdm_bclk tdm_bclk u_pad_jtag_tck jtag_tck}
proc clock_domain { net } {
  global clock_pads
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[dict exists $clock_pads [$inst getName]]} {
      return [dict get $clock_pads [$inst getName]]
    }
    if {$master eq "sg13g2_slgcp_1"} {
      return [clock_domain [[$inst findITerm CLK] getNet]]
    }
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      return [clock_domain [[$inst findITerm A] getNet]]
    }
  }
  return unknown
}
# repair buffers may sit anywhere on a chain or on the scan enable
proc is_buffer { inst } {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}
proc next_scan_load { net } {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {([string match sg13g2_sdf* $master] && $pin eq "SCD")
        || ([string match sg13g2_dll* $master] && $pin eq "D" && [string match scan_lockup_* [$inst getName]])
        || ([string match sg13g2_and2_* $master] && $pin eq "B" && [string match scan_out_gate_* [$inst getName]])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set found [next_scan_load [[$inst findITerm X] getNet]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return NULL
}
proc source_net { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
      return [source_net [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return $net
}
set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
set chain_count $::env(SCAN_CHAINS)
set seen {}
set lengths {}
set chain_faults 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [pad_net u_pad_scan_in_$chain p2c]
  set length 0
  set lockups 0
  set domain ""
  set previous ""
  set ended 0
  while {$net ne "NULL"} {
    set iterm [next_scan_load $net]
    if {$iterm eq "NULL"} {
      fail "chain $chain breaks after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
      incr chain_faults
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match scan_out_gate_* [$inst getName]]} {
      set out [[$inst findITerm X] getNet]
      if {[source_net [[$inst findITerm A] getNet]] ne $test_mode} {
        fail "chain $chain: scan_out is not gated by test_mode"
        incr chain_faults
      }
      if {[source_net [pad_net u_pad_scan_out_$chain c2p]] ne $out} {
        fail "chain $chain ends on another scan_out pad"
        incr chain_faults
      }
      if {[string match *stage1_q* [$previous getName]]} {
        fail "chain $chain ends on a synchronizer's first stage"
        incr chain_faults
      }
      set ended 1
      break
    }
    if {[string match sg13g2_dll* $master]} {
      set source [clock_domain [[$inst findITerm GATE_N] getNet]]
      if {$source ne $domain} {
        fail "chain $chain: lockup [$inst getName] clocked by $source after a $domain register"
        incr chain_faults
      }
      if {[string match *stage1_q* [$previous getName]]} {
        fail "chain $chain leaves synchronizer [$previous getName] from its first stage"
        incr chain_faults
      }
      incr lockups
      set lockup_from $domain
      set domain lockup
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[lsearch -exact $seen $inst] >= 0} {
      fail "chain $chain loops at [$inst getName]"
      incr chain_faults
      break
    }
    lappend seen $inst
    set this_domain [clock_domain [[$inst findITerm CLK] getNet]]
    if {$domain ne "" && $domain ne "lockup" && $domain ne $this_domain} {
      fail "chain $chain changes from $domain to $this_domain at [$inst getName] without a lockup latch"
      incr chain_faults
    }
    if {$domain eq "lockup" && $this_domain eq $lockup_from} {
      fail "chain $chain: lockup latch before [$inst getName] with no change of clock"
      incr chain_faults
    }
    if {$previous ne "" && [string match *stage1_q* [$previous getName]]
        && [[$previous findITerm Q] getNet] ne [[$inst findITerm D] getNet]} {
      fail "chain $chain leaves synchronizer [$previous getName] before its last stage"
      incr chain_faults
    }
    if {[source_net [[$inst findITerm SCE] getNet]] ne $scan_enable} {
      fail "[$inst getName]: SCE not on scan_en"
      incr chain_faults
    }
    set domain $this_domain
    set previous $inst
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$ended} {
    puts "     chain $chain: $length flops, $lockups lockup latches"
  }
  lappend lengths $length
}
set scan_flops [llength [insts_of_master sg13g2_sdf*]]
if {[llength $seen] != $scan_flops} {
  fail "chains hold [llength $seen] of $scan_flops scan flops"
  incr chain_faults
}
foreach inst [insts_of_master sg13g2_dfr*] {
  fail "register [$inst getName] has no scan"
  incr chain_faults
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > 1} {
  fail "chain lengths $lengths differ by $spread"
  incr chain_faults
}
if {!$chain_faults} {
  pass "$chain_count chains over all $scan_flops scan flops, lengths $lengths, lockups at every clock change, synchronizers whole"
}

# routing layers in the settings and in the guides
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), planned Metal5"
}
set top_level [[[[ord::get_db] getTech] findLayer Metal5] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets routed above Metal5"
} elseif {$::env(MAX_ROUTING_LAYER) eq "Metal5"} {
  pass "signal routing held to Metal1 to Metal5"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
