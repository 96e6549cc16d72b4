# Writes every special wire box of the supply nets (layer or via, rectangle) and every cell's master, place and
# orientation of a database, one sorted line each, so that two databases' floorplans can be compared by diff.
# openroad -exit -no_init scripts/floorplan_dump.tcl with DB and OUT in the environment.
read_db $::env(DB)
set block [ord::get_db_block]
set lines {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
        set what "via $via"
      } else {
        set what "wire [[$box getTechLayer] getName]"
      }
      lappend lines "supply [$net getName] $what [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    continue
  }
  lappend lines "cell [$inst getName] $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend lines "pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
set out [open $::env(OUT) w]
puts $out [join [lsort $lines] "\n"]
close $out
puts "FLOORPLAN-DUMP [llength $lines] lines of $::env(DB) to $::env(OUT)"
