source [file join [file dirname [info script]] .. flow scripts load.tcl]

# Every net but the listed ones is held here as special wiring, which the router never rips up, and only the
# listed nets' wires go back into the patched database. This scratch copy is read from DEF, since setting
# nets special on a database read from .odb crashed.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
set lefs {}
foreach lef $::env(ADDITIONAL_LEFS) {
  if {$lef ni $lefs} {
    lappend lefs $lef
    read_lef $lef
  }
}
read_def $::env(STAGE_IN)
set block [top_block]

set listed {}
set handle [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stage_fail "no net $name in [file tail $::env(STAGE_IN)]"
  }
  dict set listed $name $net
}
close $handle

# cells that the ECO placed, which may move here
set movable {}
if {[info exists ::env(ROUTE_CELLS)]} {
  set handle [open $::env(ROUTE_CELLS)]
  foreach name [split [string trim [read $handle]] \n] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      stage_fail "no cell $name in [file tail $::env(STAGE_IN)]"
    }
    lappend movable $inst
  }
  close $handle
}

# Every placed cell is locked, since a held net's wires end on its pins. A new cell is freed only to move off
# a held wire.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# held nets
set held {}
set open_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[dict exists $listed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if {[$net getWire] eq "NULL" && ![$net isConnectedByAbutment]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
  $net setSpecial
  lappend held $net
}
puts "FLOW-HELD [llength $held] nets held, [dict size $listed] to route"
if {[llength $open_nets]} {
  stage_fail "[llength $open_nets] unlisted nets have no wires: [lrange $open_nets 0 9]"
}

# The global router counts a special net's regular wires as used capacity but ignores its special wires, so
# the held nets keep their regular wires until the global route is done.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(GRT_ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(GRT_ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(GRT_ADJUST_UPPER)
global_route -allow_congestion -congestion_report_file $::env(REPORTS)/held_route_congestion.rpt

# held shapes on Metal1 and Metal2 and their vias, by 10 um column, for the pin access check below
set column [um 10]
set held_boxes {}
proc index_box { box } {
  for {set bin [expr {[$box xMin] / $::column}]} {$bin <= [$box xMax] / $::column} {incr bin} {
    dict lappend ::held_boxes $bin [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Each held wire becomes special wires of the same shapes. A shape type other than NONE keeps the detailed
# router from extending each box by half a width at both ends. The path iterator leaves out the router's
# patches (RECT), so those come from the decoder.
proc hold_wire { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] STRIPE
        set layer [$via getBottomLayer]
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        set layer [$shape getTechLayer]
      }
      if {[$layer getName] in {Metal1 Metal2}} {
        index_box [$shape getBox]
      }
      incr count
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                      $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set at [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}] x1 y1 x2 y2
      set box [odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] \
        STRIPE]
      if {[$layer getName] in {Metal1 Metal2}} {
        index_box $box
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

set shapes 0
foreach net $held {
  if {[$net getWire] ne "NULL"} {
    incr shapes [hold_wire $net]
  }
}
puts "FLOW-HELD $shapes shapes as special wires"

proc route { name } {
  detailed_route \
    -output_drc $::env(REPORTS)/$name.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) \
    -save_guide_updates \
    -verbose 1
  set ::drc_report $::env(REPORTS)/$name.rpt
  return [detailed_route_num_drvs]
}

# A pin under a held wire leaves a short that the router cannot clear, since it never moves a held wire. A new
# cell or diode with a held Metal1 or Metal2 shape within 0.3 um of a signal pin moves, before the detailed
# router sees it, to the nearest free site, kept off its old one by a placement blockage. The router keeps what
# it has seen within a session, so a diode moved after routing kept its short.
proc covered { inst } {
  set margin [um 0.3]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set x1 [expr {[$pin xMin] - $margin}]
    set y1 [expr {[$pin yMin] - $margin}]
    set x2 [expr {[$pin xMax] + $margin}]
    set y2 [expr {[$pin yMax] + $margin}]
    for {set bin [expr {$x1 / $::column}]} {$bin <= $x2 / $::column} {incr bin} {
      if {![dict exists $::held_boxes $bin]} {
        continue
      }
      foreach box [dict get $::held_boxes $bin] {
        lassign $box a b c d
        if {$c > $x1 && $a < $x2 && $d > $y1 && $b < $y2} {
          return 1
        }
      }
    }
  }
  return 0
}

proc place_clear { insts } {
  set count 0
  for {set pass 1} {$pass <= 5} {incr pass} {
    set moved {}
    foreach inst $insts {
      if {[covered $inst]} {
        set box [$inst getBBox]
        odb::dbBlockage_create [top_block] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $inst setPlacementStatus PLACED
        lappend moved $inst
      }
    }
    if {![llength $moved]} {
      return $count
    }
    detailed_placement
    foreach inst $moved {
      $inst setPlacementStatus FIRM
      puts "FLOW-MOVE [$inst getName] to [$inst getLocation]"
    }
    incr count [llength $moved]
  }
  set left [lmap inst $insts {expr {[covered $inst] ? [$inst getName] : [continue]}}]
  puts "FLOW-MOVE [llength $left] cells still under held wires: $left"
  return $count
}

# the new cells move inside an incremental global route, which follows them
if {[llength $movable]} {
  global_route -start_incremental
  set count [place_clear $movable]
  global_route -end_incremental -congestion_report_file $::env(REPORTS)/held_route_congestion_moved.rpt
  puts "FLOW-MOVE $count of [llength $movable] new cells moved off held wires"
}

set violations [route held_route_drc]
puts "FLOW-ROUTE $violations violations on the listed nets"
set antennas [check_antennas -report_file $::env(REPORTS)/held_route_antenna.rpt]
puts "FLOW-ANTENNA $antennas nets"

for {set round 1} {$antennas > 0 && $round <= $::env(ANTENNA_ROUNDS)} {incr round} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  if {![repair_antennas $::env(DIODE_CELL) -ratio_margin 10]} {
    break
  }
  place_clear [lmap inst [$block getInsts] {expr {[dict exists $before [$inst getName]] ? [continue] : $inst}}]
  set violations [route held_route_drc_$round]
  set antennas [check_antennas -report_file $::env(REPORTS)/held_route_antenna_$round.rpt]
  puts "FLOW-ANTENNA round $round $antennas nets, $violations router violations"
}

# nets of the markers left, for a decision on releasing held nets
if {$violations > 0} {
  set handle [open $::drc_report]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $handle]]]
  close $handle
  puts "FLOW-ROUTE $violations violations left, on [string map {net: ""} $nets]"
}

write_db $::env(STAGE_OUT)
