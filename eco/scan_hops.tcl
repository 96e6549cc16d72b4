source [file join [file dirname [info script]] .. flow scripts backend.tcl]
read_views
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(SIGNOFF_PARASITICS)/[dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef
}

# the ECO's scan flops, the hop into each and the hop out of it
set flops [get_cells -filter "ref_name =~ sg13g2_sdf*" $::env(HOP_FLOPS)]
if {[llength $flops] == 0} {
  puts "scan_hops: FAIL no flop matches $::env(HOP_FLOPS)"
  exit 1
}
file delete $::env(HOP_REPORT)
foreach flop $flops {
  set name [get_full_name $flop]
  set next [get_pins -quiet -filter "lib_pin_name == SCD" -of_objects [get_nets -of_objects [get_pins $name/Q]]]
  if {[llength $next] != 1} {
    puts "scan_hops: FAIL $name/Q reaches [llength $next] scan inputs"
    exit 1
  }
  foreach {hop from to} [list into "" $name/SCD out_of $name/CLK [get_full_name $next]] {
    set through [expr {$from eq "" ? [list -to $to] : [list -from $from -to $to]}]
    foreach {corner delay} {slow max fast min} {
      set path [lindex [find_timing_paths {*}$through -path_delay $delay -corner $corner] 0]
      if {$path eq ""} {
        puts "scan_hops: FAIL no $delay path $hop $name at $corner"
        exit 1
      }
      set line [format "scan_hops: %-6s %-40s %-4s %-4s slack %8.3f ns" $hop $name $corner \
        [expr {$delay eq "max" ? "setup" : "hold"}] [get_property $path slack]]
      puts $line
    }
    report_checks {*}$through -path_delay max -corner slow -fields {slew capacitance fanout} -digits 3 >> $::env(HOP_REPORT)
    report_checks {*}$through -path_delay min -corner fast -fields {slew capacitance fanout} -digits 3 >> $::env(HOP_REPORT)
  }
}
