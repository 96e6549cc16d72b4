source [file join [file dirname [info script]] load.tcl]
load_stage 0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitch from the drop budget of 1.6% of 1.2 V, 19 mV on each rail
# an assumed 0.15 W (125 mA, 86 mW of it in the nine macros) spread over the core and fed from the ring drops
# about 0.074 I Rs at the centre, where Rs is the strap sheet resistance times pitch over width
# TopMetal1 at 4 um every 100 um gives 0.53 ohm per square and about 5 mV, which leaves the rest for the ring,
# the rails and the macro straps
set strap_pitch 100

# core grid of ring, TopMetal1 straps up, TopMetal2 across and Metal1 rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10 -spacings 2 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4 -pitch $strap_pitch -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6 -pitch $strap_pitch -offset 20 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid of Metal5 across every macro onto its Metal4 VDD!, VDDARRAY! and VSS! pins
set macro_masters {}
foreach inst [insts_of_master RM_IHPSG13_1P_512x*_c2_bm_bist] {
  lappend macro_masters [[$inst getMaster] getName]
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -halo 2 -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width 2 -pitch 20 -offset 6
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# Every core supply pad gets a strap from its core-side bus pin to the ring of its net. The ring's own pad
# connections reach the pads' buses on the west and east edges only, and there through the buses of the fillers.
# Sizing: the grid's 125 mA budget over five pads of a net, twice that for an uneven share, is 50 mA a pad.
# A 28 um strap of about 50 um carries that at under 2 mA/um and drops about 2 mV, and the TopVia2 arrays at
# 2 um pitch give 60 to 200 cuts of 10 mA each. Straps stay under the 30 um width that would need slits, and
# 5 um from other nets' wide top-metal lines.
set pad_strap_width 28
set pad_via_pitch 2.0
set pad_strap_space 5.0
set tech [ord::get_db_tech]
set top_via [$tech findVia TopVia2EWNS]

proc overlaps { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# TopVia2 cuts already in the grid: the grid's own arrays where core straps meet the ring, taken as their
# whole via boxes, and the pad straps' cuts laid so far. A pad strap's cut keeps the TopVia2 space from all of
# them, so a strap that crosses a corner of the ring where the grid has arrays gets fewer cuts there.
set cut_space [[$tech findLayer TopVia2] getSpacing]
foreach box [$top_via getBoxes] {
  if {[[$box getTechLayer] getName] eq "TopVia2"} {
    set cut_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set placed_cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[[top_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend placed_cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set grid_cut_count [llength $placed_cuts]

proc add_via_array { swire layer_box } {
  global top_via pad_via_pitch cut_space cut_box placed_cuts skipped_cuts
  lassign $layer_box x1 y1 x2 y2
  lassign $cut_box cx1 cy1 cx2 cy2
  set pitch [um $pad_via_pitch]
  set inset [um 1.0]
  set count 0
  for {set x [expr {$x1 + $inset}]} {$x <= $x2 - $inset} {incr x $pitch} {
    for {set y [expr {$y1 + $inset}]} {$y <= $y2 - $inset} {incr y $pitch} {
      set cut [list [expr {$x + $cx1}] [expr {$y + $cy1}] [expr {$x + $cx2}] [expr {$y + $cy2}]]
      set reach [list [expr {$x + $cx1 - $cut_space}] [expr {$y + $cy1 - $cut_space}] \
        [expr {$x + $cx2 + $cut_space}] [expr {$y + $cy2 + $cut_space}]]
      set clash 0
      foreach other $placed_cuts {
        if {[overlaps $reach $other]} {
          set clash 1
          break
        }
      }
      if {$clash} {
        incr skipped_cuts
        continue
      }
      odb::dbSBox_create $swire $top_via $x $y STRIPE
      lappend placed_cuts $cut
      incr count
    }
  }
  return $count
}

# grid stripes of each supply net on the top layers, for a pad strap that stops short of one
set grid_stripes {}
foreach net_name {VDD VSS} {
  foreach swire [[[top_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}} {
        lappend grid_stripes [list $net_name [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
}

# a strap closer to a grid stripe of its net than the layer's space is widened to meet it, so that no notch
# under the space is left between them
proc meet_own_stripes { net_name layer rect } {
  global grid_stripes
  set space [[[ord::get_db_tech] findLayer $layer] getSpacing]
  lassign $rect sx1 sy1 sx2 sy2
  foreach stripe $grid_stripes {
    lassign $stripe stripe_net stripe_layer other
    if {$stripe_net ne $net_name || $stripe_layer ne $layer} {
      continue
    }
    lassign $other ox1 oy1 ox2 oy2
    if {$oy1 < $sy2 && $sy1 < $oy2} {
      if {$ox2 < $sx1 && $sx1 - $ox2 < $space} { set sx1 $ox2 }
      if {$ox1 > $sx2 && $ox1 - $sx2 < $space} { set sx2 $ox1 }
    }
    if {$ox1 < $sx2 && $sx1 < $ox2} {
      if {$oy2 < $sy1 && $sy1 - $oy2 < $space} { set sy1 $oy2 }
      if {$oy1 > $sy2 && $oy1 - $sy2 < $space} { set sy2 $oy1 }
    }
  }
  return [list $sx1 $sy1 $sx2 $sy2]
}

set core [core_box]
set pad_straps {}
foreach inst [concat [insts_of_master sg13g2_IOPadVdd] [insts_of_master sg13g2_IOPadVss]] {
  set pin [expr {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set net [[$inst findITerm $pin] getNet]
  set bbox [$inst getBBox]

  # edge, and the axis across it
  if {[$bbox yMax] <= [$core yMin]} {
    set edge south
  } elseif {[$bbox yMin] >= [$core yMax]} {
    set edge north
  } elseif {[$bbox xMax] <= [$core xMin]} {
    set edge west
  } else {
    set edge east
  }
  set across [expr {$edge in {south north} ? "y" : "x"}]

  # core-side bus pins of the pad's net, and other nets' pins in the pad
  set own {}
  set others {}
  foreach mterm [[$inst getMaster] getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {TopMetal1 TopMetal2}} {
          continue
        }
        set rect [pad_to_die $inst $box]
        if {[$mterm getName] eq $pin} {
          # the bond-side pin is the one within 10 um of the pad's outer edge
          if {[expr {[$box yMin]}] < 10000} {
            continue
          }
          dict lappend own $layer $rect
        } else {
          lappend others [list $layer $rect]
        }
      }
    }
  }
  if {![dict exists $own TopMetal1]} {
    stage_fail "pad [$inst getName] has no core-side $pin pin on TopMetal1"
  }

  # ring segment of the net along this edge
  set ring {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set long [expr {$across eq "y" ? [$box getDX] > [$box getDY] : [$box getDY] > [$box getDX]}]
      if {!$long} {
        continue
      }
      set centre [expr {$across eq "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
      set distance [expr {$across eq "y" ? abs($centre - ([$bbox yMin] + [$bbox yMax]) / 2) : abs($centre - ([$bbox xMin] + [$bbox xMax]) / 2)}]
      if {$ring eq "" || $distance < [lindex $ring 2]} {
        set ring [list [[$box getTechLayer] getName] $rect $distance]
      }
    }
  }
  if {$ring eq ""} {
    stage_fail "no ring of [$net getName] along the $edge edge"
  }
  lassign $ring ring_layer ring_rect

  # other nets' supply wires
  foreach other [[top_block] getNets] {
    if {$other eq $net || ![$other isSpecial]} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer in {TopMetal1 TopMetal2}} {
          lappend others [list $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }

  # a strap on each top layer whose corridor from the bus pin to the far side of the ring is free
  set bus [lindex [dict get $own TopMetal1] 0]
  set made 0
  foreach layer {TopMetal1 TopMetal2} {
    set start [expr {[dict exists $own $layer] ? [lindex [dict get $own $layer] 0] : $bus}]
    lassign $start bx1 by1 bx2 by2
    lassign $ring_rect rx1 ry1 rx2 ry2
    if {$across eq "y"} {
      set lo [expr {min($by1, $ry1)}]
      set hi [expr {max($by2, $ry2)}]
      set span [list $bx1 $bx2]
    } else {
      set lo [expr {min($bx1, $rx1)}]
      set hi [expr {max($bx2, $rx2)}]
      set span [list $by1 $by2]
    }
    # intervals along the edge left free by other nets' shapes in the corridor
    set free [list $span]
    foreach item $others {
      lassign $item other_layer rect
      if {$other_layer ne $layer} {
        continue
      }
      lassign $rect ox1 oy1 ox2 oy2
      if {$across eq "y"} {
        if {$oy2 <= $lo || $oy1 >= $hi} { continue }
        set cut [list [expr {$ox1 - [um $pad_strap_space]}] [expr {$ox2 + [um $pad_strap_space]}]]
      } else {
        if {$ox2 <= $lo || $ox1 >= $hi} { continue }
        set cut [list [expr {$oy1 - [um $pad_strap_space]}] [expr {$oy2 + [um $pad_strap_space]}]]
      }
      set next {}
      foreach interval $free {
        lassign $interval a b
        lassign $cut c d
        if {$d <= $a || $c >= $b} {
          lappend next $interval
          continue
        }
        if {$c > $a} { lappend next [list $a $c] }
        if {$d < $b} { lappend next [list $d $b] }
      }
      set free $next
    }
    set best {}
    foreach interval $free {
      if {$best eq "" || [lindex $interval 1] - [lindex $interval 0] > [lindex $best 1] - [lindex $best 0]} {
        set best $interval
      }
    }
    if {$best eq "" || [lindex $best 1] - [lindex $best 0] < [um 10]} {
      continue
    }
    lassign $best a b
    set width [expr {min([um $pad_strap_width], $b - $a)}]
    set middle [expr {($a + $b) / 2}]
    set a [expr {$middle - $width / 2}]
    set b [expr {$a + $width}]
    if {$across eq "y"} {
      set strap [list $a $lo $b $hi]
    } else {
      set strap [list $lo $a $hi $b]
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set drawn [meet_own_stripes [$net getName] $layer $strap]
    odb::dbSBox_create $swire [$tech findLayer $layer] {*}$drawn STRIPE
    set skipped_cuts 0
    set cuts 0
    # cuts onto the ring, and onto the bus where the pad has no pin on this layer
    set targets [list [list $ring_layer $ring_rect]]
    if {![dict exists $own $layer]} {
      lappend targets [list TopMetal1 $bus]
    }
    foreach target $targets {
      lassign $target target_layer target_rect
      if {$target_layer eq $layer} {
        continue
      }
      lassign $strap sx1 sy1 sx2 sy2
      lassign $target_rect tx1 ty1 tx2 ty2
      incr cuts [add_via_array $swire [list [expr {max($sx1, $tx1)}] [expr {max($sy1, $ty1)}] \
        [expr {min($sx2, $tx2)}] [expr {min($sy2, $ty2)}]]]
    }
    # the cuts stay where the strap's own width puts them, also where it is widened to its neighbour
    puts [format "FLOW-PADSTRAP %s %s %s %s width %.1f um cuts %d, %d left out by the TopVia2 space%s" \
      [$inst getName] [$net getName] $edge $layer [dbu $width] $cuts $skipped_cuts \
      [expr {$drawn ne $strap ? [format ", widened to x %.2f-%.2f, y %.2f-%.2f um to meet its net's stripe" \
        {*}[lmap i {0 2 1 3} {dbu [lindex $drawn $i]}]] : ""}]]
    incr made
  }
  if {!$made} {
    stage_fail "no free corridor from pad [$inst getName] to the [$net getName] ring"
  }
  lappend pad_straps [$inst getName]
}
if {[llength $pad_straps] != 10} {
  stage_fail "[llength $pad_straps] core supply pads strapped, the pad plan has 10"
}

# every supply pin on a net, and each core net whole from the pads
require_supply_pins "after the power grid"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $::env(REPORTS)/grid_$net.rpt} result] || !$result} {
    stage_fail "power grid of $net is not whole: $result"
  }
}

save_stage
