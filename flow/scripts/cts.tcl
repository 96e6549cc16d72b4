source [file join [file dirname [info script]] backend.tcl]
load_stage
set_dont_use $::env(DONT_USE_CELLS)

# The tree builder gives the macros a tree of their own, balanced only coarsely against the registers.
# Their clock pins are taken off the clock net here and later join the leaf nets of their read registers,
# so that a macro is never clocked after the registers that take its read data.
set macro_clock_pins {}
foreach macro [insts_of_master RM_IHPSG13_*] {
  foreach pin {A_CLK A_BIST_CLK} {
    set iterm [$macro findITerm $pin]
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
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

# macro clock pins onto the register tree
proc register_clock_net { iterm } {
  set inst [$iterm getInst]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    return ""
  }
  return [[$inst findITerm CLK] getNet]
}

proc leaf_fanout { net } {
  return [expr {[llength [$net getITerms]] - 1}]
}

set block [top_block]
set sibling_count 0
foreach macro [insts_of_master RM_IHPSG13_*] {
  set leaf_nets {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set clock_net [register_clock_net $load]
      if {$clock_net ne "" && $clock_net ne "NULL"} {
        dict incr leaf_nets [$clock_net getName]
      }
    }
  }
  if {[dict size $leaf_nets] == 0} {
    stage_fail "no read register found on [$macro getName]"
  }

  # the least loaded leaf takes both clock pins if it stays within the fanout limit, else a sibling buffer does
  set chosen ""
  foreach name [dict keys $leaf_nets] {
    set net [$block findNet $name]
    if {$chosen eq "" || [leaf_fanout $net] < [leaf_fanout $chosen]} {
      set chosen $net
    }
  }
  if {[leaf_fanout $chosen] + 2 > 8} {
    set leaf_buffer [[$chosen getFirstOutput] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]
    set name clkbuf_macro_[incr sibling_count]
    set sibling [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    lassign [$leaf_buffer getLocation] x y
    $sibling setLocation $x $y
    $sibling setPlacementStatus PLACED
    set chosen [odb::dbNet_create $block ${name}_net]
    $chosen setSigType CLOCK
    [$sibling findITerm A] connect $parent
    [$sibling findITerm X] connect $chosen
    puts "FLOW-CTS [$macro getName] sibling of [$leaf_buffer getName], parent fanout [leaf_fanout $parent]"
  }
  foreach pin {A_CLK A_BIST_CLK} {
    [$macro findITerm $pin] connect $chosen
  }
  puts "FLOW-CTS [$macro getName] on [$chosen getName], fanout [leaf_fanout $chosen]"
}

set_propagated_clock [all_clocks]
detailed_placement
require_legal "after the tree"
estimate_parasitics -placement
report_clock_skew -digits 3
slack_line tree

save_stage
