source [file join [file dirname [info script]] .. flow scripts backend.tcl]

# The listed nets' wires and any new antenna diodes come over from the held route's scratch database. Every
# other net keeps the wires it has here.
read_db $::env(STAGE_IN)
set block [top_block]
set tech [$block getTech]
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(ROUTED_DB)
set routed [[$routed_db getChip] getBlock]

set listed {}
set handle [open $::env(ROUTE_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  dict set listed $name 1
}
close $handle

set movable {}
if {[info exists ::env(ROUTE_CELLS)]} {
  set handle [open $::env(ROUTE_CELLS)]
  foreach name [split [string trim [read $handle]] \n] {
    dict set movable $name 1
  }
  close $handle
}

# same cells in the same places, but for new diodes and the new cells that the held route moved
set diodes {}
set moved 0
foreach inst [$routed getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set target [$block findInst $name]
  if {$target eq "NULL"} {
    if {$master ne $::env(DIODE_CELL)} {
      stage_fail "the held route added $name ($master)"
    }
    set target [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $target setOrient [$inst getOrient]
    $target setLocation {*}[$inst getLocation]
    $target setPlacementStatus PLACED
    lappend diodes $inst
    continue
  }
  if {[[$target getMaster] getName] ne $master} {
    stage_fail "$name differs between the held route and the patched database"
  }
  if {[$target getLocation] ne [$inst getLocation] || [$target getOrient] ne [$inst getOrient]} {
    if {![dict exists $movable $name]} {
      stage_fail "$name moved in the held route"
    }
    $target setOrient [$inst getOrient]
    $target setLocation {*}[$inst getLocation]
    incr moved
  }
}
if {[llength [$block getInsts]] != [llength [$routed getInsts]]} {
  stage_fail "the held route lost [expr {[llength [$block getInsts]] - [llength [$routed getInsts]]}] cells"
}
foreach inst $diodes {
  set target [$block findInst [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $listed [$net getName]]} {
      stage_fail "diode [$inst getName] sits on the held net [$net getName]"
    }
    [$target findITerm [[$iterm getMTerm] getName]] connect [$block findNet [$net getName]]
  }
}
puts "FLOW-SPLICE [llength $diodes] antenna diodes added, $moved new cells moved"

proc pin_list { net } {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

proc target_rule { decoder layer } {
  global block tech
  $decoder next
  set rule [[$decoder getRule] getNonDefaultRule]
  set target [$block findNonDefaultRule [$rule getName]]
  if {$target eq "NULL"} {
    set target [$tech findNonDefaultRule [$rule getName]]
  }
  return [$target getLayerRule $layer]
}

proc target_via { via } {
  global block tech
  set target [$block findVia [$via getName]]
  if {$target ne "NULL"} {
    return $target
  }
  set target [odb::dbVia_create $block [$via getName]]
  foreach box [$via getBoxes] {
    odb::dbBox_create $target [$tech findLayer [[$box getTechLayer] getName]] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  puts "FLOW-SPLICE via [$via getName] created"
  return $target
}

# The decoder's opcodes are replayed into an encoder, with layers, vias, rules and terminals looked up by name.
# Replaying the same calls gives the same junction numbers, which is checked at every point and via.
proc copy_wire { source target } {
  global block tech opcodes
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  set wire [$source getWire]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $target]
  while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    set id ""
    switch $opcode {
      PATH {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set type [$decoder getWireType]
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          $encoder newPath $layer $type [target_rule $decoder $layer]
        } else {
          $encoder newPath $layer $type
        }
      }
      JUNCTION {
        set junction [$decoder getJunctionValue]
        set type [$decoder getWireType]
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set rule ""
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          set rule [target_rule $decoder $layer]
        }
        set start [dict get $opcodes [$decoder next]]
        if {$start eq "POINT_EXT"} {
          $encoder newPathExt $junction [lindex [$decoder getPoint_ext] 2] $type {*}$rule
        } elseif {$start eq "POINT"} {
          $encoder newPath $junction $type {*}$rule
        } else {
          stage_fail "[$source getName]: a junction without a point"
        }
      }
      SHORT -
      VWIRE {
        set layer [$tech findLayer [[$decoder getLayer] getName]]
        set arguments [list [$decoder getJunctionValue] $layer [$decoder getWireType]]
        if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
          lappend arguments [target_rule $decoder $layer]
        }
        if {$opcode eq "SHORT"} {
          $encoder newPathShort {*}$arguments
        } else {
          $encoder newPathVirtualWire {*}$arguments
        }
      }
      POINT {
        set id [$encoder addPoint {*}[$decoder getPoint]]
      }
      POINT_EXT {
        set id [$encoder addPoint {*}[$decoder getPoint_ext]]
      }
      TECH_VIA {
        set id [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
      }
      VIA {
        set id [$encoder addVia [target_via [$decoder getVia]]]
      }
      RECT {
        set at [$decoder getJunctionId]
        $encoder addRect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}]
      }
      ITERM {
        set iterm [$decoder getITerm]
        $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
      }
      BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
    }
    if {$id ne "" && $id != [$decoder getJunctionId]} {
      stage_fail "[$source getName]: junction $id where the held route has [$decoder getJunctionId]"
    }
  }
  $encoder end
}
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set odb::dbWireDecoder_$name] $name
}

# listed nets only, each with the same pins on both sides
set copied 0
foreach net [$routed getNets] {
  set name [$net getName]
  if {![dict exists $listed $name]} {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      stage_fail "the held route wired the unlisted net $name"
    }
    continue
  }
  set target [$block findNet $name]
  if {$target eq "NULL" || [pin_list $target] ne [pin_list $net]} {
    stage_fail "$name has other pins in the held route"
  }
  if {[$net getWire] eq "NULL"} {
    stage_fail "the held route left $name without wires"
  }
  if {[$target getWire] ne "NULL"} {
    odb::dbWire_destroy [$target getWire]
  }
  copy_wire $net $target
  $target setWireType [$net getWireType]
  incr copied
}
if {$copied != [dict size $listed]} {
  stage_fail "[expr {[dict size $listed] - $copied}] listed nets are missing from the held route"
}
puts "FLOW-SPLICE $copied nets copied"

# The scratch session cannot judge placement, since its held wires block every cell's layers.
require_legal "after the splice"
global_connect
require_supply_pins "after the splice"

# Left to the next stage, an antenna would be repaired by routing the whole database again.
set antennas [check_antennas -report_file $::env(REPORTS)/splice_antenna.rpt]
puts "FLOW-ANTENNA after the splice $antennas nets"
if {$antennas > 0} {
  stage_fail "$antennas nets break the antenna rule after the splice"
}

write_db $::env(STAGE_OUT)
