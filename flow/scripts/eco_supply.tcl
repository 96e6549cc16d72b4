source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

# global_connect passes over kept cells, and the test-mode delay cells are kept from the stage that adds them,
# so their supply pins are joined here with the keep lifted for the call. No cell moves.
proc loose_supply_pins {} {
  set loose {}
  foreach inst [[top_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $loose
}
set before [llength [loose_supply_pins]]

set kept {}
foreach inst [[top_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend kept $inst
  }
}
global_connect
foreach inst $kept {
  $inst setDoNotTouch 1
}

set loose [loose_supply_pins]
puts "FLOW-SUPPLY $before supply pins joined to their nets, [llength $loose] left, [llength $kept] kept cells"
if {[llength $loose]} {
  stage_fail "[llength $loose] supply pins on no net: [lrange $loose 0 9]"
}
# The pad straps' TopVia2 arrays were laid without regard to the grid's own arrays where a core strap meets the
# ring, and a strap can stop short of a core strap of its net by less than the TopMetal1 space. Cuts closer
# than the TopVia2 space to another net's or the grid's cut go, and such a strap is widened to meet its
# neighbour. The strap of each pad keeps the rest of its cuts.
set tech [ord::get_db_tech]
set cut_space [[$tech findLayer TopVia2] getSpacing]
foreach box [[$tech findVia TopVia2EWNS] getBoxes] {
  if {[[$box getTechLayer] getName] eq "TopVia2"} {
    set cut_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc rects_overlap { a b } {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc grow { rect margin } {
  lassign $rect x1 y1 x2 y2
  return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# a pad strap is a special wire of one top-metal stripe and tech-via cuts only
set straps {}
set grid_cuts {}
set grid_shapes {}
foreach net_name {VDD VSS} {
  set net [[top_block] findNet $net_name]
  foreach swire [$net getSWires] {
    set stripes {}
    set tech_vias {}
    set block_vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        if {[$box getTechVia] ne "NULL"} {
          lappend tech_vias $box
        } else {
          lappend block_vias $box
        }
      } else {
        lappend stripes $box
      }
    }
    set layer [expr {[llength $stripes] == 1 ? [[[lindex $stripes 0] getTechLayer] getName] : ""}]
    if {$layer in {TopMetal1 TopMetal2} && [llength $tech_vias] && ![llength $block_vias]} {
      lappend straps [list $net_name $swire [lindex $stripes 0] $tech_vias]
      continue
    }
    foreach box $block_vias {
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq "TopMetal1" && [[$via getTopLayer] getName] eq "TopMetal2"} {
        lappend grid_cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach box $stripes {
      lappend grid_shapes [list $net_name [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
  }
}

set kept_cuts {}
foreach strap $straps {
  lassign $strap net_name swire stripe tech_vias
  set removed 0
  foreach box $tech_vias {
    lassign [$box getViaXY] x y
    lassign $cut_box cx1 cy1 cx2 cy2
    set cut [list [expr {$x + $cx1}] [expr {$y + $cy1}] [expr {$x + $cx2}] [expr {$y + $cy2}]]
    set reach [grow $cut $cut_space]
    set clash 0
    foreach other [concat $grid_cuts $kept_cuts] {
      if {[rects_overlap $reach $other]} {
        set clash 1
        break
      }
    }
    if {$clash} {
      odb::dbSBox_destroy $box
      incr removed
    } else {
      lappend kept_cuts $cut
    }
  }

  # a gap under the layer's space to a grid shape of the same net is closed
  set layer [$stripe getTechLayer]
  set space [$layer getSpacing]
  set rect [list [$stripe xMin] [$stripe yMin] [$stripe xMax] [$stripe yMax]]
  lassign $rect sx1 sy1 sx2 sy2
  foreach shape $grid_shapes {
    lassign $shape shape_net shape_layer other
    if {$shape_net ne $net_name || $shape_layer ne [$layer getName]} {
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
  set widened [expr {[list $sx1 $sy1 $sx2 $sy2] ne $rect}]
  if {$widened} {
    odb::dbSBox_destroy $stripe
    odb::dbSBox_create $swire $layer $sx1 $sy1 $sx2 $sy2 STRIPE
  }
  puts [format "FLOW-PADCUT %s %s strap %.2f to %.2f x %.2f to %.2f um, %d cuts kept, %d removed%s" $net_name \
    [$layer getName] [dbu $sx1] [dbu $sx2] [dbu $sy1] [dbu $sy2] [expr {[llength $tech_vias] - $removed}] $removed \
    [expr {$widened ? ", widened to its neighbour" : ""}]]
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS)/grid_supply_$net.rpt} message]} {
    stage_fail "$net grid: $message"
  }
}

save_stage
