source [file join [file dirname [info script]] .. flow scripts backend.tcl]
source [file join [file dirname [info script]] held_list.tcl]
load_clocked_stage

# Release 1.3 on release 1.2's final database: an antenna diode beside every signal input of each SRAM macro, and
# beside every cell input that an SRAM output drives. OpenROAD's antenna check sees of a macro only what its LEF
# states, while in the GDS the metal and gates inside the macro count too, and the metal that a net's driver
# joins only on a higher layer is unprotected below it. A diode a few um in front of the pin, in the one row of
# sites that lies inside the macro's halo, is joined to it through Metal1 and Metal2 before any higher metal
# exists. Cell inputs within 10% of the limit by OpenROAD's own figures get a diode too (below). Only the diodes
# are placed; every other cell stays where it is.
set block [top_block]
set diode_master [[ord::get_db] findMaster $::env(DIODE_CELL)]
if {$diode_master eq "NULL"} {
  stage_fail "no master $::env(DIODE_CELL)"
}
remove_fillers
estimate_parasitics -placement
slack_line released

set snapshot [snapshot_layout]
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] 1
}
set halo [um $::env(MACRO_HALO)]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

proc centre_of { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# in front of a macro pin, just past the halo on the side of the macro's edge that the pin lies on
proc pin_front { macro iterm } {
  global halo diode_width diode_height
  set box [$macro getBBox]
  lassign [centre_of [$iterm getBBox]] x y
  set edges [list \
    [list [expr {$y - [$box yMin]}] [expr {$x - $diode_width / 2}] [expr {[$box yMin] - $halo - $diode_height}]] \
    [list [expr {[$box yMax] - $y}] [expr {$x - $diode_width / 2}] [expr {[$box yMax] + $halo}]] \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $halo - $diode_width}] [expr {$y - $diode_height / 2}]] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $halo}] [expr {$y - $diode_height / 2}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

set diodes {}
set counts {}
proc add_diode { net x y pin {status PLACED} {orient R0} {prefix sram_diode} } {
  global block diode_master diodes counts
  dict incr counts $prefix
  set name [format "%s_%d" $prefix [expr {[dict get $counts $prefix] - 1}]]
  if {[$block findInst $name] ne "NULL"} {
    stage_fail "$name exists already"
  }
  set diode [odb::dbInst_create $block $diode_master $name]
  $diode setOrient $orient
  $diode setLocation $x $y
  $diode setPlacementStatus $status
  [$diode findITerm A] connect $net
  lappend diodes [list $diode $pin]
}

# The halo is a placement blockage, but one row of sites lies wholly inside it along a macro's pin edge. A diode
# there stands a few um in front of its pin, so that the router joins the two on Metal1 and Metal2 alone. The
# diodes of one edge go into that row in the order of their pins, each at the free site nearest its pin.
proc halo_row { macro edge } {
  global block halo
  set box [$macro getBBox]
  set best ""
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMax] <= [$box xMin] || [$r xMin] >= [$box xMax]} {
      continue
    }
    if {$edge eq "bottom" && [$r yMin] >= [$box yMin] - $halo && [$r yMax] <= [$box yMin]} {
      if {$best eq "" || [$r yMax] > [[$best getBBox] yMax]} {
        set best $row
      }
    } elseif {$edge eq "top" && [$r yMin] >= [$box yMax] && [$r yMax] <= [$box yMax] + $halo} {
      if {$best eq "" || [$r yMin] < [[$best getBBox] yMin]} {
        set best $row
      }
    }
  }
  return $best
}

# the edge of the macro that a pin lies on
proc pin_edge { macro iterm } {
  set box [$macro getBBox]
  lassign [centre_of [$iterm getBBox]] x y
  set edges [list [list [expr {$y - [$box yMin]}] bottom] [list [expr {[$box yMax] - $y}] top] \
    [list [expr {$x - [$box xMin]}] left] [list [expr {[$box xMax] - $x}] right]]
  return [lindex [lsort -integer -index 0 $edges] 0 1]
}

# the halo's placement blockages give up that row's band, so that the diodes there are legal
proc carve_row { row } {
  global block
  set r [$row getBBox]
  set carved 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[$b yMin] >= [$r yMax] || [$b yMax] <= [$r yMin] || [$b xMin] >= [$r xMax] || [$b xMax] <= [$r xMin]} {
      continue
    }
    if {[$blockage isSoft]} {
      continue
    }
    lassign [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] x1 y1 x2 y2
    odb::dbBlockage_destroy $blockage
    if {$y1 < [$r yMin]} {
      odb::dbBlockage_create $block $x1 $y1 $x2 [$r yMin]
    }
    if {$y2 > [$r yMax]} {
      odb::dbBlockage_create $block $x1 [$r yMax] $x2 $y2
    }
    incr carved
  }
  return $carved
}

# Pins (with their nets) into the row in x order, each diode as near its pin as the others allow: a run of
# diodes that would overlap is shifted as one to the mean of its wishes (as a one-row legalizer does), then
# snapped to the sites. Returns the pins that found no site.
proc fill_halo_row { row pins } {
  global diode_width
  carve_row $row
  set r [$row getBBox]
  set site [[$row getSite] getWidth]
  set low [$r xMin]
  set high [$r xMax]
  set clusters {}
  foreach item [lsort -integer -index 0 $pins] {
    lassign $item x iterm net
    set want [expr {double($x - $diode_width / 2)}]
    # a cluster: its start, the sum of its members' wishes less their offsets, its members
    set cluster [list $want $want [list $item]]
    while {[llength $clusters]} {
      lassign [lindex $clusters end] p_start p_sum p_items
      set p_width [expr {[llength $p_items] * $diode_width}]
      if {$p_start + $p_width <= [lindex $cluster 0]} {
        break
      }
      set clusters [lrange $clusters 0 end-1]
      set items [concat $p_items [lindex $cluster 2]]
      set sum [expr {$p_sum + [lindex $cluster 1] - [llength [lindex $cluster 2]] * $p_width}]
      set width [expr {[llength $items] * $diode_width}]
      set start [expr {min(max($sum / [llength $items], $low), $high - $width)}]
      set cluster [list $start $sum $items]
    }
    lappend clusters $cluster
  }
  set left {}
  set next $low
  foreach cluster $clusters {
    lassign $cluster start sum items
    set at [expr {$low + int(round(($start - $low) / $site)) * $site}]
    foreach item $items {
      lassign $item x iterm net
      set at [expr {max($at, $next)}]
      if {$at + $diode_width > $high} {
        lappend left $iterm
        continue
      }
      add_diode $net $at [$r yMin] $iterm FIRM [$row getOrient]
      set next [expr {$at + $diode_width}]
      set at $next
    }
  }
  return $left
}

# macros and their pins in name order, so that the diodes' names repeat from run to run
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [insts_of_master RM_IHPSG13_*]]
set inputs 0
set in_halo 0
set sinks 0
foreach macro $macros {
  set iterms [lsort -command {apply {{a b} {
    string compare [[$a getMTerm] getName] [[$b getMTerm] getName]}}} [$macro getITerms]]
  set edge_pins {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
      continue
    }
    dict lappend edge_pins [pin_edge $macro $iterm] [list [lindex [centre_of [$iterm getBBox]] 0] $iterm $net]
    incr inputs
  }
  dict for {edge pins} $edge_pins {
    set row [halo_row $macro $edge]
    set left [lmap item $pins {lindex $item 1}]
    if {$row ne ""} {
      set before [llength $diodes]
      set left [fill_halo_row $row $pins]
      incr in_halo [expr {[llength $diodes] - $before}]
    }
    # the rest just past the halo, where detailed placement finds them a site
    foreach iterm $left {
      add_diode [$iterm getNet] {*}[pin_front $macro $iterm] $iterm
    }
  }
  foreach iterm $iterms {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] getName] eq $::env(DIODE_CELL) || [$inst isBlock]} {
          continue
        }
        set box [$inst getBBox]
        add_diode $net [$box xMin] [$box yMin] $load
        incr sinks
      }
    }
  }
}
puts "FLOW-DIODE [llength $diodes] diodes: $inputs beside macro inputs of [llength $macros] macros ($in_halo of them in the halo's row), $sinks beside cells that a macro output drives"

# OpenROAD's check counts no Metal1 in its cumulative ratios and reads the LEF's areas, and the GDS then gave a
# little more than 200 on a cell's input that it passed at 199.76. So every cell input whose ratio on some layer
# comes within 10% of the limit in OpenROAD's own figures gets a diode beside it too.
set margin 0.9
set report $::env(REPORTS)/antenna_margin.rpt
check_antennas -verbose -report_file $report
set handle [open $report]
set near {}
set pin ""
set ratio 0.0
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^Pin:\s+(\S+)} $line -> name]} {
    set pin $name
  } elseif {[regexp {area ratio:\s+(\S+)} $line -> value]} {
    set ratio $value
  } elseif {[regexp {^Required ratio:\s+(\S+)} $line -> limit]} {
    if {$limit > 0 && $ratio > $margin * $limit && $pin ne ""} {
      dict set near $pin 1
    }
  }
}
close $handle
set margin_diodes 0
foreach pin [lsort [dict keys $near]] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    stage_fail "the antenna report names $pin, whose cell is not in the database"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$inst isBlock]
      || [[$inst getMaster] getName] eq $::env(DIODE_CELL)} {
    continue
  }
  set box [$inst getBBox]
  add_diode [$iterm getNet] [$box xMin] [$box yMin] $iterm PLACED R0 margin_diode
  incr margin_diodes
}
puts "FLOW-DIODE $margin_diodes beside cell inputs within [expr {round((1 - $margin) * 100)}]% of the antenna limit in OpenROAD's figures"

# only the diodes move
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
# the diodes in the halo's rows were fixed while the others found their sites; the held route may move any
# diode off a held wire
foreach item $diodes {
  [lindex $item 0] setPlacementStatus PLACED
}
require_legal "after the diodes"
global_connect
require_supply_pins "after the diodes"

# how far each diode came to lie from its pin, centre to centre
set distances {}
foreach item $diodes {
  lassign $item diode pin
  lassign [centre_of [$diode getBBox]] x1 y1
  lassign [centre_of [$pin getBBox]] x2 y2
  lappend distances [list [dbu [expr {abs($x1 - $x2) + abs($y1 - $y2)}]] [$diode getName] \
    "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
}
set distances [lsort -real -index 0 $distances]
set total 0.0
foreach item $distances {
  set total [expr {$total + [lindex $item 0]}]
}
puts [format "FLOW-DIODE distance to the pin: median %.1f um, mean %.1f um, largest %.1f um (%s at %s)" \
  [lindex $distances [expr {[llength $distances] / 2}] 0] [expr {$total / max(1, [llength $distances])}] \
  {*}[lindex $distances end]]
foreach item [lrange $distances end-9 end] {
  puts [format "FLOW-DIODE far %.1f um %s at %s" {*}$item]
}
puts "FLOW-ECO-CELLS [llength $diodes] added (antenna diodes), 0 removed"
slack_line diodes

list_for_held_route $snapshot [lmap item $diodes {lindex $item 0}]
save_stage
