source [file join [file dirname [info script]] .. flow scripts backend.tcl]
load_clocked_stage

# The release 1.2 change on release 1.1's final database: jtag_tdo and its enable pass through latches that are
# open while jtag_tck is low, so that the pin changes on the falling edge. Only the two latches are placed, and
# the nets whose pins changed are listed for eco/held_route.tcl.
set block [top_block]
set max_fanout 8
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
if {$latch_master eq "NULL"} {
  stage_fail "no master sg13g2_dllrq_1"
}
remove_fillers
estimate_parasitics -placement
slack_line released

# registers by their name without the flop type's suffix; the database escapes the brackets of bus bits
proc find_register { key } {
  foreach inst [[top_block] getInsts] {
    regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] {} name
    if {$name eq $key} {
      return $inst
    }
  }
  stage_fail "no register $key in the released database"
}

proc pin_of { inst pin } {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "[$inst getName] has no pin $pin"
  }
  return $iterm
}

# loads of a net that count against the fanout limit: input pins but antenna diodes, and ports
proc load_count { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
      incr count
    }
  }
  return $count
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc gap { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# the nets of a tree below its root, through buffers
proc tree_nets { root } {
  set found [list $root]
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [$out getNet] ni $found} {
          lappend found [$out getNet]
          lappend queue [$out getNet]
        }
      }
    }
  }
  return $found
}

proc root_of { net } {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[pin_of $driver A] getNet]
  }
  stage_fail "no root above [$net getName]"
}

# the copy of a tree net nearest a place that has a free load; for a clock, only leaf nets (those that reach a
# register's clock pin directly)
proc nearest_free { net place clock } {
  global max_fanout
  set best ""
  set best_gap 0
  foreach copy [tree_nets [root_of $net]] {
    if {[load_count $copy] >= $max_fanout} {
      continue
    }
    if {$clock} {
      set leaf 0
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
            && ![string match {sg13g2_buf_*} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        continue
      }
    }
    set driver [driver_of $copy]
    set where [expr {$driver eq "NULL" ? $place : [centre_of $driver]}]
    if {$best eq "" || [gap $where $place] < $best_gap} {
      set best $copy
      set best_gap [gap $where $place]
    }
  }
  if {$best eq ""} {
    stage_fail "no copy of [$net getName] with a free load"
  }
  return $best
}

# the registers take the names that the patched RTL's synthesis gives them, where their outputs are tdo_q and
# tdo_en_q rather than the ports; renamed before the snapshot, so that their own nets keep their wires
set flops {}
foreach {register renamed} {u_core/u_tap.tdo u_core/u_tap.tdo_q u_core/u_tap.tdo_en u_core/u_tap.tdo_en_q} {
  set flop [find_register $register]
  set suffix ""
  regexp {\$_[A-Z0-9_]+_$} [$flop getName] suffix
  puts "FLOW-ECO-RENAME [$flop getName] to $renamed$suffix"
  $flop rename $renamed$suffix
  lappend flops $flop $renamed
}
set snapshot [snapshot_layout]
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}

# Each latch drives the register's old output net, the one to the pad. The register and its scan loads move to
# a net of their own, which also feeds the latch, so the chains stay as they were.
set latches {}
foreach {flop renamed} $flops {
  set latch_name [string map {.tdo .u_tdo} $renamed]
  regsub {_q$} $latch_name _latch latch_name
  if {[$block findInst $latch_name] ne "NULL" || [$block findNet $renamed] ne "NULL"} {
    stage_fail "$latch_name or the net $renamed exists already"
  }
  set output [[pin_of $flop Q] getNet]
  if {$output eq "NULL"} {
    stage_fail "[$flop getName] drives no net"
  }
  set latch [odb::dbInst_create $block $latch_master $latch_name]
  lassign [centre_of $flop] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED

  set registered [odb::dbNet_create $block $renamed]
  set scan_loads 0
  set other_loads 0
  foreach iterm [$output getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getInst] eq $flop || $pin eq "SCD" || [string match *lockup* [[$iterm getInst] getName]]} {
      $iterm disconnect
      $iterm connect $registered
      if {[$iterm getInst] ne $flop} {
        incr scan_loads
      }
    } elseif {[$iterm isInputSignal]} {
      incr other_loads
    }
  }
  if {$other_loads == 0 && [llength [$output getBTerms]] == 0} {
    stage_fail "[$flop getName] has no load beside the chain to hand to its latch"
  }
  [pin_of $latch D] connect $registered
  [pin_of $latch Q] connect $output

  # open while jtag_tck is low: the register's clock leaf, or the nearest one with a free load
  [pin_of $latch GATE_N] connect [nearest_free [[pin_of $flop CLK] getNet] [centre_of $latch] 1]
  [pin_of $latch RESET_B] connect [nearest_free [[pin_of $flop RESET_B] getNet] [centre_of $latch] 0]
  lappend latches $latch
  puts [format "FLOW-ECO-LATCH %s drives %s (%d loads); %s and %d scan loads on %s; gate on %s, reset on %s" \
    $latch_name [$output getName] $other_loads [$flop getName] $scan_loads $renamed \
    [[[pin_of $latch GATE_N] getNet] getName] [[[pin_of $latch RESET_B] getNet] getName]]
}

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
require_legal "after the functional ECO"
global_connect
require_supply_pins "after the functional ECO"
foreach latch $latches {
  foreach iterm [$latch getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      stage_fail "[$latch getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
  lassign [centre_of $latch] x y
  puts [format "FLOW-ECO-PLACED %s at (%.1f, %.1f)" [$latch getName] [dbu $x] [dbu $y]]
}
puts "FLOW-ECO-CELLS [llength $latches] added (latches), 0 removed"
slack_line functional

# wires of every net whose pins changed come off here; eco/held_route.tcl routes the listed nets around every
# other net's wires
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
puts "FLOW-ECO [unroute_changed $snapshot] nets to route again"
set unrouted {}
set before_pins [lindex $snapshot 1]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getWire] ne "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set changed [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $pins}]
  if {[dict exists $wired $name] || ($changed && [llength $pins] + [llength [$net getBTerms]] > 1)} {
    lappend unrouted $name
  }
}
set handle [open [file rootname $::env(STAGE_OUT)]_nets.txt w]
puts $handle [join $unrouted \n]
close $handle
puts "FLOW-ECO [llength $unrouted] nets listed for the held route: [lsort $unrouted]"
set handle [open [file rootname $::env(STAGE_OUT)]_cells.txt w]
puts $handle [join [lmap inst $latches {$inst getName}] \n]
close $handle

write_def [file rootname $::env(STAGE_OUT)].def
save_stage
