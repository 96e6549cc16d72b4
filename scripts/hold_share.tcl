source [file join [file dirname [info script]] stage_database.tcl]
set limit_pct 8.0

# OpenROAD's resizer names every hold buffer it inserts hold<N>, and the ECO rounds' delay cells are hold_eco_<N>.
# The test-mode hold stage renames its cells test_hold_<mode>_<N>, and test_hold_<mode>_eco<round>_<N> in a round.
set hold_pattern {(^|/)((hold|hold_eco_)[0-9]+|test_hold_[a-z0-9_]+)$}
if {[info exists ::env(HOLD_PATTERN)]} {
  set hold_pattern $::env(HOLD_PATTERN)
}

proc fail { message } {
  puts "hold_share: FAIL $message"
  exit 1
}

# the latest database, or the one named in HOLD_DB
if {[info exists ::env(HOLD_DB)]} {
  set database [file normalize $::env(HOLD_DB)]
} else {
  set database [latest_database]
  if {$database eq ""} {
    fail "no stage database in $::flow_results"
  }
}
if {![file exists $database]} {
  fail "no database $database"
}
puts "hold_share: database $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}

# cell area leaves out fill, decap, pads and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
set hold_masters {}
set unnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type eq "CORE_SPACER"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    lappend unnamed [$inst getName]
  }
}

# only hold repair adds delay cells, so one outside the pattern means a stage named its cells otherwise
if {[llength $unnamed]} {
  fail "[llength $unnamed] delay cells outside the pattern, such as [lrange [lsort $unnamed] 0 4]"
}
if {$cell_count == 0} {
  fail "$database holds no standard cell"
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold_share: %d standard cells, %.0f um2" $cell_count $cell_area]
puts [format "hold_share: %d hold buffers (%s), %.0f um2" $hold_count $hold_pattern $hold_area]
foreach {name count} $hold_masters {
  puts "hold_share:   $name $count"
}
if {[stage_key [file tail $database]] < [stage_key 4_2_repair.odb]} {
  puts "hold_share: note: [file tail $database] is from before the repair after the clock tree, so hold repair has not run on it"
}
if {$share >= $limit_pct} {
  fail [format "hold buffers take %.2f%% of the cell area in %s, the limit is %.0f%%" $share [file tail $database] $limit_pct]
}
puts [format "hold_share: PASS hold buffers take %.2f%% of the cell area in %s (limit %.0f%%)" $share [file tail $database] $limit_pct]
