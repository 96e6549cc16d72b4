set ::flow_scripts [file dirname [file normalize [info script]]]

proc read_views {} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $lib
    }
  }
}

# a stage times the flow's constraints, or one sign-off mode's where MODE_SDC is set
proc load_stage { {with_sdc 1} } {
  read_views
  read_db $::env(STAGE_IN)
  if {$with_sdc} {
    read_sdc [expr {[info exists ::env(MODE_SDC)] ? $::env(MODE_SDC) : $::env(FLOW_SDC)}]
    source [file join $::flow_scripts rc.tcl]
  }
}

proc save_stage {} {
  write_db $::env(STAGE_OUT)
}

proc stage_fail { message } {
  puts "FLOW-FAIL $message"
  exit 1
}

# every supply pin of every cell on a net, or the stage fails
proc require_supply_pins { where } {
  set loose {}
  foreach inst [[top_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    stage_fail "[llength $loose] supply pins on no net $where: [lrange $loose 0 9]"
  }
}

proc top_block {} {
  return [ord::get_db_block]
}

proc um { value } {
  return [[top_block] micronsToDbu $value]
}

proc dbu { value } {
  return [expr {double($value) / [[top_block] getDbUnitsPerMicron]}]
}

proc core_box {} {
  return [[top_block] getCoreArea]
}

proc insts_of_master { pattern } {
  set found {}
  foreach inst [[top_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc pad_net { pad pin } {
  set iterm [[[top_block] findInst $pad] findITerm $pin]
  return [$iterm getNet]
}

proc unit_of { name } {
  if {![string match u_core/* $name]} {
    return top
  }
  set unit u_core
  regexp {^u_core/(g_[a-z]+\\?\[\d+\\?\]|u_[A-Za-z0-9_]+)} $name -> unit
  regsub -all {\\} $unit {} unit
  return $unit
}

proc report_units { file_name } {
  set counts {}
  foreach inst [[top_block] getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    set area [expr {[dbu [$master getWidth]] * [dbu [$master getHeight]]}]
    if {![dict exists $counts $unit]} {
      dict set counts $unit {0 0.0}
    }
    lassign [dict get $counts $unit] count total
    dict set counts $unit [list [incr count] [expr {$total + $area}]]
  }
  set report [open $file_name w]
  set cells 0
  foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $counts $unit] count total
    puts $report [format "%-16s %7d cells %10.0f um2" $unit $count $total]
    incr cells $count
  }
  puts $report [format "%-16s %7d cells" total $cells]
  close $report
}

# a box of a pad master in die coordinates
proc pad_to_die { inst box } {
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set corners {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr {$h - $y}] $x }
      R180 { lappend corners [expr {$w - $x}] [expr {$h - $y}] }
      R270 { lappend corners $y [expr {$w - $x}] }
      MY { lappend corners [expr {$w - $x}] $y }
      MX { lappend corners $x [expr {$h - $y}] }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr {$h - $y}] [expr {$w - $x}] }
    }
  }
  lassign $corners xa ya xb yb
  return [list [expr {$x0 + min($xa, $xb)}] [expr {$y0 + min($ya, $yb)}] \
    [expr {$x0 + max($xa, $xb)}] [expr {$y0 + max($ya, $yb)}]]
}
