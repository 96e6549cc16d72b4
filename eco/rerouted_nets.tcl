proc open_block { path } {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

set before [open_block $::env(BEFORE_DB)]
set after [open_block $::env(AFTER_DB)]

set listed {}
if {[info exists ::env(ROUTE_NETS)]} {
  set handle [open $::env(ROUTE_NETS)]
  foreach name [split [string trim [read $handle]] \n] {
    dict set listed $name 1
  }
  close $handle
}

proc pin_list { net } {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  return [lsort [concat $pins [lmap bterm [$net getBTerms] {$bterm getName}]]]
}

# every drawn shape of a net: wire segments, vias and the router's patches, and special wires
proc wiring { net } {
  set shapes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set point [odb::dbWirePathShape_point_get $path_shape]
          lappend shapes "[$via getName] [$point getX] [$point getY]"
        } else {
          set box [$shape getBox]
          lappend shapes "[[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set layer [[$decoder getLayer] getName]
      } elseif {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
      } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y
      } elseif {$opcode == $odb::dbWireDecoder_RECT} {
        set at [$decoder getJunctionId]
        lassign [lmap offset {0 1 2 3} {$wire getData [expr {$at + $offset}]}] x1 y1 x2 y2
        lappend shapes "$layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] patch"
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "[$via getName] [join [$box getViaXY]] special"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] special"
      }
    }
  }
  return [lsort $shapes]
}

# Clock nets: marked CLOCK, or reaching a clock pin through buffers and inverters. The kit's LEF marks no
# clock pins, so the pins go by name.
proc clock_nets { block } {
  set found {}
  set queue {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      dict set found [$net getName] 1
      lappend queue $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
        dict set found [$net getName] 1
        lappend queue $net
        break
      }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} [[$inst getMaster] getName]]} {
        continue
      }
      foreach input [$inst getITerms] {
        set source [$input getNet]
        if {[$input isInputSignal] && $source ne "NULL" && [[$input getMTerm] getName] in {A CLK}
            && ![dict exists $found [$source getName]]} {
          dict set found [$source getName] 1
          lappend queue $source
        }
      }
    }
  }
  return $found
}
set clocks [clock_nets $before]

set names {}
foreach block [list $before $after] {
  foreach net [$block getNets] {
    dict set names [$net getName] 1
  }
}

# a net of the change's own has other pins, or is listed as routed on purpose
set kinds {own signal clock supply}
foreach kind $kinds {
  set differ($kind) {}
}
set unchanged_pins 0
foreach name [lsort [dict keys $names]] {
  set old [$before findNet $name]
  set new [$after findNet $name]
  if {$old eq "NULL" || $new eq "NULL"} {
    lappend differ(own) "$name ([expr {$old eq "NULL" ? "new" : "removed"}])"
    continue
  }
  if {[wiring $old] eq [wiring $new]} {
    continue
  }
  if {[pin_list $old] ne [pin_list $new]} {
    lappend differ(own) "$name (pins)"
  } elseif {[dict exists $listed $name]} {
    lappend differ(own) "$name (listed)"
  } elseif {[$old isSpecial] || [$old getSigType] in {POWER GROUND}} {
    lappend differ(supply) $name
  } elseif {[dict exists $clocks $name]} {
    lappend differ(clock) $name
  } else {
    lappend differ(signal) $name
  }
}

puts "rerouted_nets: [dict size $names] nets compared, [file tail $::env(BEFORE_DB)] against [file tail $::env(AFTER_DB)]"
foreach kind $kinds {
  puts [format "rerouted_nets: %-7s %6d" $kind [llength $differ($kind)]]
}
foreach kind $kinds {
  foreach entry $differ($kind) {
    puts "rerouted_nets: $kind $entry"
  }
}
# any other net rerouted fails
if {[llength $differ(signal)] + [llength $differ(clock)] + [llength $differ(supply)] > 0} {
  exit 1
}
