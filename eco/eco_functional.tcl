source [file join [file dirname [info script]] .. flow scripts backend.tcl]
package require json
load_clocked_stage

# The release 1.1 change on release 1.0's final database. The plan (eco/cone_patch.py) names the register
# inputs whose fan-in cone differs in the resynthesized netlist, the gates of those cones and the new
# registers. The gates are copied in, the new registers become scan flops in the nearest short chains, the
# old cones' dead gates are swept, and only the new cells are placed.
set block [top_block]
set plan [json::json2dict [read [open $::env(ECO_PLAN)]]]
set prefix $::env(ECO_PREFIX)
set max_fanout 8
remove_fillers

# release 1.0's sign-off parasitics, read while the swept cells still exist; new nets get none
estimate_parasitics -placement
if {[info exists ::env(SIGNOFF_PARASITICS)]} {
  read_spef -corner slow $::env(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef
}
slack_line released

set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set snapshot [snapshot_layout]

# registers by their name without the flop type's suffix
# the database escapes the brackets of bus bits in names
set registers {}
foreach inst [$block getInsts] {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ ""} [$inst getName]] {} key
  dict set registers $key $inst
}
set net_names {}
foreach net [$block getNets] {
  dict set net_names [string map {\\ ""} [$net getName]] $net
}

proc find_register { key } {
  global registers
  if {![dict exists $registers $key]} {
    stage_fail "no register $key in the released database"
  }
  return [dict get $registers $key]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [top_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc connect { inst pin net } {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    stage_fail "[$inst getMaster] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc sinks { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::env(DIODE_CELL)} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer { inst } {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# nets that carry a net's value through buffers: the reset, scan enable and clock trees
proc buffered_copies { net } {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend found [$out getNet]
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# the copy of a net nearest a place with a free load, leaf nets of a tree first when clocked
proc nearest_copy { net place {clock 0} {room 1} } {
  global max_fanout
  set net [root_of $net]
  set best ""
  set best_distance 0
  foreach copy [buffered_copies $net] {
    if {[sinks $copy] > $max_fanout - $room} {
      continue
    }
    set driver [driver_of $copy]
    if {$clock} {
      set leaf 0
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![is_buffer [$iterm getInst]]} {
          set leaf 1
        }
      }
      if {!$leaf} {
        continue
      }
    }
    if {$driver eq "NULL"} {
      set where $place
    } else {
      set where [centre $driver]
    }
    set gap [distance $where $place]
    if {$best eq "" || $gap < $best_distance} {
      set best $copy
      set best_distance $gap
    }
  }
  if {$best eq "" && $room == 1} {
    stage_fail "no copy of [$net getName] with a free load"
  }
  return $best
}

proc root_of { net } {
  for {set step 0} {$step < 64} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_buffer $driver]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# new registers as scan flops, with their output nets
set added {}
foreach entry [dict get $plan added] {
  regsub {^sg13g2_dfrbpq_} [dict get $entry master] sg13g2_sdfrbpq_ master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    stage_fail "no scan flop for [dict get $entry master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $entry name]]
  dict set added [dict get $entry register] $inst
  dict for {pin net_name} [dict get $entry outputs] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
    }
    connect $inst $pin $net
  }
}

# cone gates with their own nets
set copies {}
set new_nets {}
foreach cell [dict get $plan cells] {
  set master [[ord::get_db] findMaster [dict get $cell master]]
  dict set copies [dict get $cell name] [odb::dbInst_create $block $master [dict get $cell name]]
}

proc net_of { ref } {
  global block new_nets added prefix
  switch [dict get $ref kind] {
    net {
      set name [dict get $ref name]
      if {![dict exists $new_nets $name]} {
        dict set new_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $new_nets $name]
    }
    leaf {
      return [list leaf [pin_net [find_register [dict get $ref register]] [dict get $ref pin]]]
    }
    clock_of {
      return [list leaf [root_of [pin_net [find_register [dict get $ref register]] [dict get $ref pin]]]]
    }
    existing {
      global net_names
      set net [expr {[dict exists $net_names [dict get $ref net]] ? [dict get $net_names [dict get $ref net]] : "NULL"}]
      if {$net eq "NULL"} {
        stage_fail "no net [dict get $ref net] in the released database"
      }
      return [list leaf $net]
    }
    added {
      return [pin_net [dict get $added [dict get $ref register]] [dict get $ref pin]]
    }
    const {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster \
        [expr {[dict get $ref value] ? "sg13g2_tiehi" : "sg13g2_tielo"}]] ${prefix}tie_[incr ::tie_count]]
      set net [odb::dbNet_create $block [$tie getName]_net]
      connect $tie [expr {[dict get $ref value] ? "L_HI" : "L_LO"}] $net
      lappend ::ties $tie
      return $net
    }
    default {
      stage_fail "cannot connect a reference of kind [dict get $ref kind]"
    }
  }
}
set tie_count 0
set ties {}
set buffer_count 0

# leaf pins join their source net at once, so that the sweep sees them, and move to its nearest copy with a
# free load once the new cells have a place
set leaf_pins {}
proc attach { inst pin ref } {
  set net [net_of $ref]
  if {[lindex $net 0] eq "leaf"} {
    set net [lindex $net 1]
    lappend ::leaf_pins [list $inst $pin $net]
  }
  connect $inst $pin $net
}

foreach cell [dict get $plan cells] {
  set inst [dict get $copies [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    attach $inst $pin $ref
  }
}
foreach entry [dict get $plan added] {
  set inst [dict get $added [dict get $entry register]]
  dict for {pin ref} [dict get $entry pins] {
    attach $inst $pin $ref
  }
}

# changed register inputs take the copied cones; their old nets may leave dead gates
set dead_nets {}
foreach change [dict get $plan changed] {
  set inst [find_register [dict get $change register]]
  set iterm [$inst findITerm [dict get $change pin]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend dead_nets $old
  }
  attach $inst [dict get $change pin] [dict get $change ref]
}

# dead gates swept, antenna diodes of dead nets with them
set swept {}
while {[llength $dead_nets]} {
  set dead_nets [lassign $dead_nets net]
  if {[$net getSigType] in {POWER GROUND CLOCK} || [sinks $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [regexp {dfrbp|dllrq|lgcp|dlh|RM_IHPSG13|IOPad} [[$driver getMaster] getName]]
      || [$driver isDoNotTouch] || ![string match CORE* [[$driver getMaster] getType]]} {
    continue
  }
  set outputs_dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sinks [$iterm getNet]] > 0} {
      set outputs_dead 0
    }
  }
  if {!$outputs_dead} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend dead_nets [$iterm getNet]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
puts "FLOW-ECO-SWEPT [llength $swept] cells: [lsort $swept]"

# repair_antennas names a new diode ANTENNA_<count + 1>, which exists once a diode is swept, and then crashes
# (signal 11): the highest-numbered diodes take the swept ones' names
set numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
    lappend numbers $number
  }
}
set numbers [lsort -integer -decreasing $numbers]
foreach name [lsort $swept] {
  if {[regexp {^ANTENNA_([0-9]+)$} $name -> gap] && [llength $numbers] && [lindex $numbers 0] > $gap} {
    set numbers [lassign $numbers highest]
    [$block findInst ANTENNA_$highest] rename $name
    puts "FLOW-ECO-DIODE ANTENNA_$highest renamed $name"
  }
}

# new cells start at the mean place of the released cells they connect to
set new_insts [concat [dict values $added] [dict values $copies] $ties]
proc neighbours_place { inst placed } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [dict get $placed [$neighbour getName]] nx ny
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
  }
  foreach leaf $::leaf_pins {
    lassign $leaf leaf_inst leaf_pin leaf_net
    if {$leaf_inst eq $inst} {
      set driver [driver_of $leaf_net]
      if {$driver ne "NULL" && [dict exists $placed [$driver getName]]} {
        lassign [dict get $placed [$driver getName]] nx ny
        set x [expr {$x + $nx}]
        set y [expr {$y + $ny}]
        incr count
      }
    }
  }
  if {!$count} {
    return ""
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
set placed {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} {
    dict set placed [$inst getName] [centre $inst]
  }
}
for {set pass 0} {$pass < 8} {incr pass} {
  set pending 0
  foreach inst $new_insts {
    if {[dict exists $placed [$inst getName]] && $pass > 0} {
      continue
    }
    set place [neighbours_place $inst $placed]
    if {$place eq ""} {
      incr pending
      continue
    }
    dict set placed [$inst getName] $place
  }
  if {!$pending} {
    break
  }
}
foreach inst $new_insts {
  if {![dict exists $placed [$inst getName]]} {
    stage_fail "no place found for [$inst getName]"
  }
  lassign [dict get $placed [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# leaf pins on the nearest copy of their net with a free load
# a data net keeps one load free for a buffer, which takes the new loads once the net is full
set buffers {}
foreach leaf $leaf_pins {
  [[lindex $leaf 0] findITerm [lindex $leaf 1]] disconnect
}
foreach leaf $leaf_pins {
  lassign $leaf inst pin net
  if {$pin eq "CLK"} {
    connect $inst $pin [nearest_copy $net [centre $inst] 1]
    continue
  }
  set copy [nearest_copy $net [centre $inst] 0 2]
  if {$copy eq ""} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] ${prefix}buf_[incr buffer_count]]
    lassign [centre $inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set source [nearest_copy $net [centre $inst] 0 1]
    set moved ""
    if {$source eq ""} {
      # a full net hands its load nearest the new cell to the buffer
      set source [nearest_copy $net [centre $inst] 0 0]
      foreach iterm [$source getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [dict exists $released [$load getName]]
            && [[$load getMaster] getName] ne $::env(DIODE_CELL)
            && ($moved eq "" || [distance [centre $load] [centre $inst]] < [distance [centre [$moved getInst]] [centre $inst]])} {
          set moved $iterm
        }
      }
      if {$moved eq ""} {
        stage_fail "no load of [$source getName] to hand to a buffer"
      }
      $moved disconnect
    }
    connect $buffer A $source
    set copy [odb::dbNet_create $block [$buffer getName]_net]
    connect $buffer X $copy
    if {$moved ne ""} {
      $moved connect $copy
      puts "FLOW-ECO-BUFFER [$buffer getName] takes [[$moved getInst] getName] off the full net [$source getName]"
    }
    lappend buffers $buffer
  }
  connect $inst $pin $copy
}
set new_insts [concat $new_insts $buffers]

# new flops into the nearest chains of the shortest length, one each, where chain and clock stay the same
set chains [dict get $plan chains]
set lengths [dict get $plan chain_lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set used {}
foreach key [dict keys $added] {
  set flop [dict get $added $key]
  set clock_root [root_of [[$flop findITerm CLK] getNet]]
  set best ""
  foreach name [dict keys $chains] {
    lassign [dict get $chains $name] chain position
    if {[lindex $lengths $chain] != $shortest || $chain in $used || $position == 0} {
      continue
    }
    set next [$block findInst $name]
    if {$next eq "NULL" || [root_of [[$next findITerm CLK] getNet]] ne $clock_root} {
      continue
    }
    set gap [distance [centre $next] [centre $flop]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $next $gap $chain]
    }
  }
  if {$best eq ""} {
    stage_fail "no chain for $key"
  }
  lassign $best next gap chain
  lappend used $chain
  set scan_net [[$next findITerm SCD] getNet]
  connect $flop SCD $scan_net
  connect $next SCD [[$flop findITerm Q] getNet]
  connect $flop SCE [nearest_copy [[$next findITerm SCE] getNet] [centre $flop]]
  puts [format "FLOW-ECO-CHAIN %s into chain %d ahead of %s, %.1f um away" [$flop getName] $chain \
    [$next getName] [dbu $gap]]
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
foreach inst $new_insts {
  set total 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      stage_fail "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
puts "FLOW-ECO-CELLS [llength $new_insts] added ([dict size $added] flops, [dict size $copies] gates, [llength $ties] ties, [llength $buffers] buffers), [llength $swept] removed"

slack_line functional

# Wires of every net whose pins changed are taken off here and built again by eco/held_route.tcl, in a session
# that holds every other net's wires, since the detailed router here also rips up and reroutes neighbours and
# clock trunks. The routed database is then eco/splice_routes.tcl's copy of this one.
set wired {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set wired [$net getName] 1
  }
}
puts "FLOW-ECO [unroute_changed $snapshot] nets to route again"

# the list: nets that lost their wires, and new or changed nets with more than one pin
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
puts "FLOW-ECO [llength $unrouted] nets listed for the held route"
set handle [open [file rootname $::env(STAGE_OUT)]_cells.txt w]
puts $handle [join [lmap inst $new_insts {$inst getName}] \n]
close $handle

write_def [file rootname $::env(STAGE_OUT)].def
save_stage
