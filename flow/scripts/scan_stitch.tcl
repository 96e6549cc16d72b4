source [file join [file dirname [info script]] load.tcl]
load_stage

set chain_count $::env(SCAN_CHAINS)
set clock_pads {u_pad_clk clk u_pad_tdm_bclk tdm_bclk u_pad_jtag_tck jtag_tck}
set domain_order {jtag_tck tdm_bclk clk}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_of { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [top_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# clock domain of a register, traced back through gates and buffers to a clock pad
proc clock_domain { net } {
  global clock_pads domain_cache
  if {[info exists domain_cache($net)]} {
    return $domain_cache($net)
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    stage_fail "clock net [$net getName] has no driver"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[dict exists $clock_pads [$inst getName]]} {
    set domain [dict get $clock_pads [$inst getName]]
  } elseif {$master eq "sg13g2_slgcp_1"} {
    set domain [clock_domain [[$inst findITerm CLK] getNet]]
  } elseif {[string match sg13g2_buf_* $master]} {
    set domain [clock_domain [[$inst findITerm A] getNet]]
  } else {
    stage_fail "clock net [$net getName] comes from [$inst getName] ($master), not from a clock pad"
  }
  set domain_cache($net) $domain
  return $domain
}

# scan elements, each synchronizer whole from its first stage to its last
set flops [insts_of_master sg13g2_sdf*]
set in_group {}
set elements {}
foreach first $flops {
  if {![string match *stage1_q* [$first getName]]} {
    continue
  }
  set followers {}
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      lappend followers [$iterm getInst]
    }
  }
  if {[llength $followers] != 1} {
    stage_fail "synchronizer stage [$first getName] feeds [llength $followers] registers"
  }
  set last [lindex $followers 0]
  lappend elements [list $first $last]
  lappend in_group $first $last
}
set in_group [lsort $in_group]
foreach flop $flops {
  if {[lsearch -sorted $in_group $flop] < 0} {
    lappend elements [list $flop]
  }
}

# each element's domain, place and weight
set element_data {}
foreach element $elements {
  set domains {}
  foreach flop $element {
    lappend domains [clock_domain [[$flop findITerm CLK] getNet]]
  }
  if {[llength [lsort -unique $domains]] != 1} {
    stage_fail "synchronizer [[lindex $element 0] getName] spans two clocks"
  }
  lassign [centre [lindex $element 0]] x y
  lappend element_data [list $element [lindex $domains 0] $x $y [llength $element]]
}

# exact weight from a sorted list, where a synchronizer that would overshoot waits for a single flop
proc take_weight { items target } {
  set taken {}
  set rest {}
  set weight 0
  set held {}
  foreach item $items {
    if {$weight >= $target} {
      lappend rest $item
      continue
    }
    if {$weight + [lindex $item 4] > $target} {
      lappend held $item
      continue
    }
    lappend taken $item
    incr weight [lindex $item 4]
  }
  if {$weight != $target} {
    stage_fail "chains cannot be balanced: reached $weight of $target"
  }
  return [list $taken [concat $held $rest]]
}

# chain sizes within one flop of each other
set total 0
foreach item $element_data {
  incr total [lindex $item 4]
}
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}

# regions of three columns west to east, each split south and north
set regions {}
set remaining [lsort -integer -index 2 $element_data]
for {set column 0} {$column < $chain_count / 2} {incr column} {
  set south [lindex $sizes [expr {2 * $column}]]
  set north [lindex $sizes [expr {2 * $column + 1}]]
  lassign [take_weight $remaining [expr {$south + $north}]] column_items remaining
  lassign [take_weight [lsort -integer -index 3 $column_items] $south] south_items north_items
  lappend regions $south_items $north_items
}

# each chain takes the region that gives the shortest pad wiring
proc pad_centre { name } {
  return [centre [[top_block] findInst $name]]
}
proc region_centre { items } {
  set sx 0
  set sy 0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 2]}]
    set sy [expr {$sy + [lindex $item 3]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}
proc permutations { items } {
  if {[llength $items] <= 1} {
    return [list $items]
  }
  set result {}
  foreach item $items {
    foreach tail [permutations [lsearch -all -inline -exact -not $items $item]] {
      lappend result [concat [list $item] $tail]
    }
  }
  return $result
}
set cost {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [pad_centre u_pad_scan_in_$chain] ix iy
  lassign [pad_centre u_pad_scan_out_$chain] ox oy
  for {set region 0} {$region < $chain_count} {incr region} {
    lassign [region_centre [lindex $regions $region]] rx ry
    dict set cost $chain $region [expr {abs($ix - $rx) + abs($iy - $ry) + abs($ox - $rx) + abs($oy - $ry)}]
  }
}
set best {}
set best_cost inf
set chain_list {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chain_list $chain
}
foreach order [permutations $chain_list] {
  set sum 0
  foreach chain $chain_list region $order {
    set sum [expr {$sum + [dict get $cost $chain $region]}]
  }
  if {$sum < $best_cost} {
    set best_cost $sum
    set best $order
  }
}

# shared nets
set scan_enable [pad_net u_pad_scan_en p2c]
set test_mode [pad_net u_pad_test_mode p2c]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
  stage_fail "scan_en or test_mode reaches no core net"
}
set lockup_master [[ord::get_db] findMaster $::env(LOCKUP_CELL)]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]

foreach flop $flops {
  set sce [$flop findITerm SCE]
  if {[$sce getNet] ne "NULL"} {
    $sce disconnect
  }
  $sce connect $scan_enable
}

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitching domain by domain, nearest neighbour first from the scan_in pad, with a lockup latch at each change of clock
set report [open $::env(REPORTS)/scan_chains.txt w]
foreach chain $chain_list region $best {
  set items [lindex $regions $region]
  set in_net [pad_net u_pad_scan_in_$chain p2c]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create [top_block] "core_scan_in_$chain"]
    [[[top_block] findInst u_pad_scan_in_$chain] findITerm p2c] connect $in_net
  }
  lassign [pad_centre u_pad_scan_in_$chain] px py
  set previous_net $in_net
  set previous_flop ""
  set previous_domain ""
  set length 0
  set lockups 0
  set order {}
  foreach domain $domain_order {
    set pending [lsearch -all -inline -index 1 -exact $items $domain]
    while {[llength $pending]} {
      set nearest 0
      set nearest_distance inf
      set index 0
      foreach item $pending {
        set distance [expr {abs([lindex $item 2] - $px) + abs([lindex $item 3] - $py)}]
        if {$distance < $nearest_distance} {
          set nearest_distance $distance
          set nearest $index
        }
        incr index
      }
      set item [lindex $pending $nearest]
      set pending [lreplace $pending $nearest $nearest]
      set element [lindex $item 0]
      if {$previous_domain ne "" && $previous_domain ne $domain} {
        set name "scan_lockup_${chain}_$lockups"
        set latch [odb::dbInst_create [top_block] $lockup_master $name]
        set tie [odb::dbInst_create [top_block] $tie_master "${name}_tie"]
        lassign [centre $previous_flop] lx ly
        place_at $latch $lx $ly
        place_at $tie $lx $ly
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
        set tie_net [odb::dbNet_create [top_block] "${name}_reset_b"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        set previous_net [odb::dbNet_create [top_block] "${name}_q"]
        [$latch findITerm Q] connect $previous_net
        lappend order "$name lockup $previous_domain $domain"
        incr lockups
      }
      foreach flop $element {
        set scd [$flop findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
          $scd disconnect
        }
        $scd connect $previous_net
        set previous_net [net_of $flop Q]
        lappend order "[$flop getName] $domain"
        incr length
      }
      set previous_flop [lindex $element end]
      set previous_domain $domain
      set px [lindex $item 2]
      set py [lindex $item 3]
    }
  }

  # scan_out gated by test_mode in place of the tie, so it stays low in func and bist
  set out_iterm [[[top_block] findInst u_pad_scan_out_$chain] findITerm c2p]
  set old_net [$out_iterm getNet]
  if {$old_net ne "NULL"} {
    $out_iterm disconnect
    set tie_driver [driver_of $old_net]
    if {[llength [$old_net getITerms]] == 1 && $tie_driver ne "NULL"
        && [string match sg13g2_tie* [[[$tie_driver getInst] getMaster] getName]]} {
      set tie_inst [$tie_driver getInst]
      odb::dbNet_destroy $old_net
      odb::dbInst_destroy $tie_inst
    }
  }
  set gate [odb::dbInst_create [top_block] $gate_master "scan_out_gate_$chain"]
  lassign [centre $previous_flop] lx ly
  place_at $gate $lx $ly
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous_net
  set out_net [odb::dbNet_create [top_block] "scan_out_gated_$chain"]
  [$gate findITerm X] connect $out_net
  $out_iterm connect $out_net

  puts "FLOW-CHAIN $chain length $length lockups $lockups"
  puts $report "chain $chain length $length lockups $lockups"
  foreach line $order {
    puts $report "  $line"
  }
}
close $report

save_stage
