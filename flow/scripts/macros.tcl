source [file join [file dirname [info script]] load.tcl]
load_stage 0

set core [core_box]
set core_x [dbu [$core xMin]]
set core_y [dbu [$core yMin]]
set core_width [dbu [$core dx]]
set core_height [dbu [$core dy]]
set row_height [dbu [[[lindex [[top_block] getRows] 0] getSite] getHeight]]
set site_width 0.48

proc snap_down { value pitch } {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# macros by master, banks numbered by their generate index
set banks {}
foreach inst [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    stage_fail "no bank index in [$inst getName]"
  }
  dict set banks $index $inst
}
set replicas [insts_of_master RM_IHPSG13_1P_512x16_c2_bm_bist]
if {[dict size $banks] != 8 || [llength $replicas] != 1} {
  stage_fail "expected 8 banks and 1 replica, found [dict size $banks] and [llength $replicas]"
}
set replica [lindex $replicas 0]

# macro field: one column flush with each side of the core, the spine between them carries the lanes and the wiring north
set bank_width [dbu [[[dict get $banks 0] getMaster] getWidth]]
set bank_height [dbu [[[dict get $banks 0] getMaster] getHeight]]
set west_x $core_x
set east_x [snap_down [expr {$core_x + $core_width - $bank_width}] $site_width]

# rows start on whole cell rows from the south core edge, MX turns the pins north and R0 keeps them south
set macro_rows {
  A0 {0   MX 0 1}
  A1 {393 R0 6 2}
  B0 {605 MX 7 3}
  B1 {998 R0 4 5}
}
set row_y {}
dict for {row spec} $macro_rows {
  lassign $spec offset orient west_bank east_bank
  set y [expr {$core_y + round($offset / $row_height) * $row_height}]
  dict set row_y $row $y
  foreach bank [list $west_bank $east_bank] x [list $west_x $east_x] {
    set inst [dict get $banks $bank]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    puts "FLOW-MACRO bank $bank row $row $orient at [format %.2f [expr {$x - $core_x}]] [format %.2f [expr {$y - $core_y}]]"
  }
}

# replica in the north band beside the spine's mouth, over the west column, pins north; in the spine it would
# close half of the only way north between the channels
set replica_width [dbu [[$replica getMaster] getWidth]]
set top_row_end [expr {[dict get $row_y B1] + $bank_height}]
set replica_y [expr {$core_y + ceil(($top_row_end + 2 * $::env(MACRO_HALO) - $core_y) / $row_height) * $row_height}]
set replica_x [snap_down [expr {$west_x + $bank_width - $replica_width}] $site_width]
$replica setOrient MX
$replica setLocation [um $replica_x] [um $replica_y]
$replica setPlacementStatus FIRM
puts "FLOW-MACRO replica MX at [format %.2f [expr {$replica_x - $core_x}]] [format %.2f [expr {$replica_y - $core_y}]]"

# halos as hard blockages around every macro
set halo $::env(MACRO_HALO)
set macros [concat [dict values $banks] $replica]
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {max([$box xMin] - [um $halo], [$core xMin])}]
  set y1 [expr {max([$box yMin] - [um $halo], [$core yMin])}]
  set x2 [expr {min([$box xMax] + [um $halo], [$core xMax])}]
  set y2 [expr {min([$box yMax] + [um $halo], [$core yMax])}]
  odb::dbBlockage_create [top_block] $x1 $y1 $x2 $y2
}

# no pins face the gap between rows A1 and B0
set gap_bottom [expr {[dict get $row_y A1] + $bank_height}]
foreach x [list $west_x $east_x] {
  odb::dbBlockage_create [top_block] [um $x] [um $gap_bottom] [um [expr {$x + $bank_width}]] [um [dict get $row_y B0]]
}

# each channel half keeps a strip in front of each row's pins for its bank ports and an open mouth at the spine;
# the rest is blocked, so that no unit straddles a macro row and no channel holds more than its banks' ports
set port_strip 40
set mouth_depth 150
set channels [list [list [expr {[dict get $row_y A0] + $bank_height}] [dict get $row_y A1]] \
  [list [expr {[dict get $row_y B0] + $bank_height}] [dict get $row_y B1]]]
foreach channel $channels {
  lassign $channel bottom top
  set y1 [expr {$bottom + $halo + $port_strip}]
  set y2 [expr {$top - $halo - $port_strip}]
  odb::dbBlockage_create [top_block] [um $west_x] [um $y1] [um [expr {$west_x + $bank_width - $mouth_depth}]] [um $y2]
  odb::dbBlockage_create [top_block] [um [expr {$east_x + $mouth_depth}]] [um $y1] [um [expr {$east_x + $bank_width}]] [um $y2]
}

# keep-out corner for the process monitor
set keepout $::env(KEEPOUT_SIDE)
set keepout_box [list [expr {[$core xMax] - [um $keepout]}] [expr {[$core yMax] - [um $keepout]}] [$core xMax] [$core yMax]]
odb::dbBlockage_create [top_block] {*}$keepout_box
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create [top_block] $layer {*}$keepout_box
  }
}

# rows under macros and in the keep-out go, so no rail runs there
cut_rows
foreach row [[top_block] getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout_box 1] || [$box xMax] <= [lindex $keepout_box 0]} {
    continue
  }
  set site [$row getSite]
  set sites [expr {([lindex $keepout_box 0] - [$box xMin]) / [$site getWidth]}]
  set origin [$row getOrigin]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create [top_block] $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
  }
}

# legality checks
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    stage_fail "macro $name leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    stage_fail "macro $name is off the manufacturing grid"
  }
  if {[$box xMin] % [um $site_width] || ([$box yMin] - [$core yMin]) % [um $row_height]} {
    stage_fail "macro $name is off the site and row grid"
  }
  if {[$box xMax] > [lindex $keepout_box 0] && [$box yMax] > [lindex $keepout_box 1]} {
    stage_fail "macro $name enters the keep-out"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      stage_fail "macros $name and [$other getName] overlap"
    }
  }
  set pin [[$inst findITerm A_DOUT\[0\]] getBBox]
  set faces_north [expr {abs([$pin yMax] - [$box yMax]) < abs([$pin yMin] - [$box yMin])}]
  if {$faces_north != ([$inst getOrient] eq "MX")} {
    stage_fail "macro $name has its pins away from its channel"
  }
}

save_stage
