source [file join [file dirname [info script]] stage_database.tcl]

proc fail { message } {
  puts "accumulator_loop: FAIL $message"
  exit 1
}

# the accumulators of corr_lane, one register a sum: up I, up Q, down I, down Q
set registers {acc_up_i acc_up_q acc_dn_i acc_dn_q}
set accumulator_regexp {g_lane\[([0-9]+)\]\.u_lane/(acc_(?:up|dn)_[iq])\[([0-9]+)\]}

# the functional mode's constraints, where clk has its 8.333 ns period
set sdc [file join $::project_root constraints/func.sdc]
if {[info exists ::env(ACC_SDC)]} {
  set sdc [file normalize $::env(ACC_SDC)]
}
if {![file exists $sdc]} {
  fail "no constraints $sdc"
}
set constraints [lsort -unique [concat [glob [file join $::project_root constraints *.sdc]] [list $sdc]]]

# input: ACC_NETLIST (a synthesized netlist), ACC_DB, or the latest database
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

if {[info exists ::env(ACC_NETLIST)]} {
  set source [file normalize $::env(ACC_NETLIST)]
  if {![file exists $source]} {
    fail "no netlist $source"
  }
  puts "accumulator_loop: netlist $source, ideal clocks, no wire load"
  set views [list \
    $kit/sg13g2_stdcell/lef/sg13g2_tech.lef \
    $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
    $kit/sg13g2_io/lef/sg13g2_io.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
    $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef]
  foreach view $views {
    if {[catch {read_lef $view} message]} {
      fail "cannot read $view: $message"
    }
  }
  if {[catch {read_verilog $source; link_design queich_usbl} message]} {
    fail "cannot read $source: $message"
  }
  set placed 0
} else {
  if {[info exists ::env(ACC_DB)]} {
    set source [file normalize $::env(ACC_DB)]
  } else {
    set source [latest_database]
  }
  if {$source eq "" || ![file exists $source]} {
    fail "no database '$source' in $::flow_results"
  }
  if {[catch {read_db $source} message]} {
    fail "cannot read $source: $message"
  }
  set placed [expr {[stage_key [file tail $source]] >= [stage_key 3_1_gpl]}]
  set clock_tree [expr {[stage_key [file tail $source]] >= [stage_key 4_cts]}]
  puts "accumulator_loop: database $source"
}
puts "accumulator_loop: Liberty [join [lmap library $libraries {file tail $library}] {, }]"
puts "accumulator_loop: constraints $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "cannot read $sdc: $message"
}
if {$placed} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
    puts "accumulator_loop: wires estimated from placement, clocks propagated"
  } else {
    puts "accumulator_loop: wires estimated from placement, ideal clocks"
  }
}

# no exception may name them in any mode
foreach path $constraints {
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_multicycle_path} $line] && [regexp {acc|lane|\*} $line]} {
      fail "[file tail $path] has a multicycle path that may cover the accumulators: [string trim $line]"
    }
  }
}

# accumulator flops by lane
set lanes {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp $accumulator_regexp $name -> lane register bit]} {
    dict lappend lanes $lane $cell
    dict set found $lane $register 1
  }
}
if {[dict size $lanes] == 0} {
  fail "no accumulator register matches $accumulator_regexp"
}

set period [get_property [get_clocks clk] period]
set failures 0
foreach lane [lsort -integer [dict keys $lanes]] {
  set cells [dict get $lanes $lane]
  foreach register $registers {
    if {![dict exists $found $lane $register]} {
      fail "lane $lane has no $register register"
    }
  }
  set clock_pins [get_pins -of_objects $cells -filter "is_clock==1"]
  set data_pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[regexp {/(D|SCD)$} [get_full_name $pin]]} {
        lappend data_pins $pin
      }
    }
  }
  set ends [find_timing_paths -from $clock_pins -to $data_pins -path_delay max \
    -group_path_count [expr {4 * [llength $cells]}] -endpoint_path_count 1 -unique_paths_to_endpoint]

  # every accumulator bit ends at least one loop path, each a plain one-cycle setup check
  set worst ""
  set worst_end ""
  set ended {}
  foreach end $ends {
    set pin [get_full_name [$end pin]]
    if {![regexp {/D$} $pin]} {
      continue
    }
    dict set ended $pin 1
    if {[$end is_unconstrained] || ![$end is_check] || [$end is_path_delay]} {
      puts "accumulator_loop: lane $lane: $pin is not a plain setup check"
      incr failures
      continue
    }
    set slack [sta::time_sta_ui [$end slack]]
    set required [sta::time_sta_ui [expr {[$end data_required_time] - [$end target_clk_delay]}]]
    if {$required > 1.5 * $period || $required < 0.5 * $period} {
      puts [format "accumulator_loop: lane %s: %s is required at %.3f ns, not within one %.3f ns cycle" \
        $lane $pin $required $period]
      incr failures
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $end
    }
  }
  set unended [expr {[llength $cells] - [dict size $ended]}]
  if {$unended > 0} {
    puts "accumulator_loop: lane $lane: $unended of [llength $cells] accumulator flops end no timed loop path"
    incr failures
  }
  if {$worst eq ""} {
    fail "lane $lane: no timed path between its accumulator flops"
  }
  set start [get_full_name [[[$worst_end path] start_path] pin]]
  puts [format "accumulator_loop: lane %s: %d flops, worst loop slack %.3f ns at %.3f ns, %s to %s" \
    $lane [llength $cells] $worst $period $start [get_full_name [$worst_end pin]]]
  if {$worst < 0.0} {
    incr failures
  }
  dict set worst_by_lane $lane $worst
}

set summary [join [lmap {lane slack} $worst_by_lane {format "lane %s %.3f" $lane $slack}] ", "]
if {$failures} {
  fail "$failures accumulator loop problems in [file tail $source] ($summary ns)"
}
puts "accumulator_loop: PASS every accumulator loop closes in one [format %.3f $period] ns cycle in [file tail $source] ($summary ns)"
