# SRAM clock lead: each macro's clock pin must see the clock edge no later than the read registers that
# take its data (architecture plan, Clocks; requirement: SRAM clock pins no later than their read
# registers). For every path from a macro's A_CLK to a register, the lead is the capture clock's
# latency at the register less the launch clock's latency at A_CLK, timed at the slow corner with the
# sign-off run's extracted parasitics and propagated clocks, without derates or uncertainty. The
# common part of the two clock paths (pad, trunk) is timed late for the launch and early for the
# capture, about 0.05 to 0.09 ns apart, so its pessimism credit (the report's clock reconvergence
# pessimism) is added back: the lead is the difference of the two edges after the paths divide.
# The lead without that credit is printed too.
#
# Inputs: LEAD_DB (default: the latest database of the checked variant), LEAD_SPEF (default: the
# sign-off run's slow-corner SPEF), LEAD_SDC (default: constraints/func.sdc).
# Prints "macro_clock_lead: PASS" or "macro_clock_lead: FAIL ..." and exits 1 on a failure.

source [file join [file dirname [info script]] stage_database.tcl]

proc fail { message } {
  puts "macro_clock_lead: FAIL $message"
  exit 1
}

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib]
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    fail "cannot read $library: $message"
  }
}

if {[info exists ::env(LEAD_DB)]} {
  set source [file normalize $::env(LEAD_DB)]
} else {
  set source [latest_database 6_final]
}
if {$source eq "" || ![file exists $source]} {
  fail "no routed database '$source' in $::flow_results"
}
set spef [file join $::project_root build/signoff/queich_usbl/parasitics/slow_1p08V_125C.spef]
if {[info exists ::env(LEAD_SPEF)]} {
  set spef [file normalize $::env(LEAD_SPEF)]
}
if {![file exists $spef]} {
  fail "no parasitics $spef (a sign-off run on the checked variant writes them)"
}
set sdc [file join $::project_root constraints/func.sdc]
if {[info exists ::env(LEAD_SDC)]} {
  set sdc [file normalize $::env(LEAD_SDC)]
}
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}

if {[catch {read_db $source} message]} {
  fail "cannot read $source: $message"
}
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $spef} message]} {
  fail "cannot read $spef: $message"
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
puts "macro_clock_lead: database $source"
puts "macro_clock_lead: parasitics $spef"
puts "macro_clock_lead: constraints $sdc"

set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 9} {
  fail "[llength $macros] SRAM macros in the database, 9 planned"
}

set period [get_property [get_clocks clk] period]
set failures 0
set smallest ""
foreach macro [lsort $macros] {
  set clock_pin [get_pins -quiet "$macro/A_CLK"]
  if {$clock_pin eq ""} {
    fail "$macro has no A_CLK pin in the timing graph"
  }
  # the report with the expanded clock paths: the launch clock's arrival at A_CLK, and the capture
  # clock's arrival at each register's clock pin one period later
  sta::redirect_string_begin
  report_checks -from $clock_pin -path_delay max -group_path_count 256 -endpoint_path_count 1 \
    -unique_paths_to_endpoint -format full_clock_expanded -digits 4
  set text [sta::redirect_string_end]
  if {[info exists ::env(LEAD_REPORT)]} {
    set handle [open $::env(LEAD_REPORT) a]
    puts $handle "MACRO $macro\n$text"
    close $handle
  }
  set count 0
  set worst ""
  set worst_bare ""
  set worst_pin ""
  foreach path [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end] {
    set launch ""
    set capture ""
    set register ""
    set credit ""
    foreach line [split $path "\n"] {
      if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
        set credit $value
      }
      if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+\S+/A_CLK\s+\(RM_IHPSG13} $line -> time]} {
        set launch $time
      } elseif {$launch ne "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/CLK\s+\(sg13g2_\w+\)} $line -> time pin]} {
        set capture $time
        set register $pin
      }
    }
    if {$launch eq "" || $capture eq ""} {
      fail "$macro: a path in the report has no A_CLK or no register clock pin"
    }
    if {$credit eq ""} {
      set credit 0.0
    }
    set bare [expr {$capture - $period - $launch}]
    set lead [expr {$bare + $credit}]
    incr count
    if {$worst eq "" || $lead < $worst} {
      set worst $lead
      set worst_pin $register
    }
    if {$worst_bare eq "" || $bare < $worst_bare} {
      set worst_bare $bare
    }
  }
  if {$count == 0} {
    puts "macro_clock_lead: $macro: no timed path to a register"
    incr failures
    continue
  }
  puts [format "macro_clock_lead: %s: %d read registers, smallest lead %+.3f ns (%s), %+.3f ns without the credit" \
    $macro $count $worst $worst_pin $worst_bare]
  if {$worst < 0.0} {
    incr failures
  }
  if {$smallest eq "" || $worst < $smallest} {
    set smallest $worst
  }
}
if {$failures} {
  fail "$failures of [llength $macros] macros are clocked after a read register or have none"
}
puts [format "macro_clock_lead: PASS all %d macros are clocked no later than their read registers, smallest lead %+.3f ns" \
  [llength $macros] $smallest]
