source [file join [file dirname [info script]] backend.tcl]
load_stage
set_dont_use $::env(DONT_USE_CELLS)

# The tree builder gives the macros a tree of their own, balanced only coarsely against the registers.
# Their clock pins are taken off the clock net here and later join the register tree,
# so that a macro is never clocked after the registers that take its read data.
foreach macro [insts_of_master RM_IHPSG13_*] {
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] disconnect
  }
}

# clock tree
# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters stay at 8 sinks or fewer
repair_clock_inverters
clock_tree_synthesis \
  -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -repair_clock_nets \
  -apply_ndr none

proc register_clock_net { iterm } {
  set inst [$iterm getInst]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst findITerm CLK] getNet]
}

proc fanout_of { net } {
  return [expr {[llength [$net getITerms]] - 1}]
}

proc distance { x1 y1 x2 y2 } {
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# A read register that the tree builder left on a trunk net joins the leaf of its nearest sibling read register
# with room, so that its clock arrives with theirs and its macro's clock leads it by the same margin.
proc is_trunk { net } {
  foreach iterm [$net getITerms] {
    # the tree builder's dummy loads drive nothing
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]
        && [[[$iterm getInst] findITerm X] getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach macro [insts_of_master RM_IHPSG13_*] {
  set registers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[register_clock_net $load] ni {"" NULL}} {
        lappend registers [$load getInst]
      }
    }
  }
  foreach register $registers {
    set clock_net [[$register findITerm CLK] getNet]
    if {![is_trunk $clock_net]} {
      continue
    }
    lassign [$register getLocation] x y
    set chosen ""
    foreach sibling $registers {
      set leaf [[$sibling findITerm CLK] getNet]
      if {[is_trunk $leaf] || [fanout_of $leaf] >= 8} {
        continue
      }
      lassign [$sibling getLocation] sx sy
      if {$chosen eq "" || [distance $x $y $sx $sy] < $best} {
        set chosen $leaf
        set best [distance $x $y $sx $sy]
      }
    }
    if {$chosen eq ""} {
      stage_fail "no leaf with room for read register [$register getName]"
    }
    [$register findITerm CLK] disconnect
    [$register findITerm CLK] connect $chosen
    puts "FLOW-CTS read register [$register getName] from trunk [$clock_net getName] to leaf [$chosen getName]"
    incr moved
  }
}
puts "FLOW-CTS $moved read registers moved from trunk nets to leaves"

# the clock net a given number of buffer levels above a leaf buffer, if it has room for one more load
set macro_levels 3
proc tap_above { buffer levels } {
  set net [[$buffer findITerm A] getNet]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[fanout_of $net] >= 8} {
    return ""
  }
  return $net
}

# Each macro gets a buffer of its own at its clock pin, a sibling of the grandparent of the leaf buffer that
# clocks its nearest read registers. The read registers spread over several branches, and a sibling of the
# leaf itself reached the macro 0.4 to 0.6 ns after them at the slow corner with derates.
set block [top_block]
foreach macro [insts_of_master RM_IHPSG13_*] {
  set leaf_buffers {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock_net [register_clock_net $load]
      if {$clock_net ne "" && $clock_net ne "NULL"} {
        set driver [$clock_net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} {
          dict set leaf_buffers [[$driver getInst] getName] [$driver getInst]
        }
      }
    }
  }

  set clock_pin [lindex [[$macro findITerm A_CLK] getBBox] 0]
  set pin_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
  set pin_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
  set chosen ""
  set best 0
  dict for {name buffer} $leaf_buffers {
    set tap [tap_above $buffer $macro_levels]
    if {$tap eq ""} {
      continue
    }
    lassign [$buffer getLocation] x y
    if {$chosen eq "" || [distance $x $y $pin_x $pin_y] < $best} {
      set chosen $buffer
      set chosen_tap $tap
      set best [distance $x $y $pin_x $pin_y]
    }
  }
  if {$chosen eq ""} {
    stage_fail "no branch above the leaf buffers of [$macro getName]'s read registers has room"
  }

  set name clkbuf_macro_[string map {/ _ \\ {} [ {} ] {} . _} [$macro getName]]
  set sibling [odb::dbInst_create $block [$chosen getMaster] $name]
  $sibling setLocation $pin_x $pin_y
  $sibling setPlacementStatus PLACED
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$sibling findITerm A] connect $chosen_tap
  [$sibling findITerm X] connect $macro_net
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] connect $macro_net
  }
  puts "FLOW-CTS [$macro getName] clocked by $name from [$chosen_tap getName], two levels above [$chosen getName], [format %.0f [dbu $best]] um from its clock pin"
}

set_propagated_clock [all_clocks]
detailed_placement
require_legal "after the tree"
estimate_parasitics -placement
report_clock_skew -digits 3
slack_line tree

save_stage
