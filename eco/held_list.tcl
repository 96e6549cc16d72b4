# The end of an ECO stage that eco/held_route.tcl routes: the wires of every net whose pins changed come off, the
# nets to route and the new cells are listed beside the stage's database, and the database is written as DEF
# too, since the held route reads DEF.
proc list_for_held_route { snapshot new_cells } {
  set block [top_block]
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
  puts "FLOW-ECO [llength $unrouted] nets listed for the held route"
  set handle [open [file rootname $::env(STAGE_OUT)]_cells.txt w]
  puts $handle [join [lmap inst $new_cells {$inst getName}] \n]
  close $handle
  write_def [file rootname $::env(STAGE_OUT)].def
}
