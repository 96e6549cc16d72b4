source [file join [file dirname [info script]] load.tcl]
load_stage

# Metal2 crowding slows detailed routing most, so it keeps the largest reserve
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

global_route -allow_congestion -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

# overflow markers by region, in um from the core's south-west corner; the first region that holds a marker
# counts it, and the columns and the pad ring take what is left
set regions {
  channel_a   {0 191 2109 393}
  channel_b   {0 796 2109 998}
  spine       {784 0 1324 1189}
  north_band  {0 1189 2109 2110}
  columns     {0 0 2109 1189}
  pad_ring    {-357 -356 2466 2467}
}
set core_x [dbu [[core_box] xMin]]
set core_y [dbu [[core_box] yMin]]
# the router writes no report when nothing is congested
set markers {}
if {[file exists $::env(REPORTS)/congestion.rpt]} {
  set report [open $::env(REPORTS)/congestion.rpt]
  foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      lappend markers [list [expr {($x1 + $x2) / 2 - $core_x}] [expr {($y1 + $y2) / 2 - $core_y}]]
    }
  }
  close $report
}
set summary [open $::env(REPORTS)/congestion_regions.txt w]
set counts {}
foreach marker $markers {
  lassign $marker x y
  dict for {region box} $regions {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      dict incr counts $region
      break
    }
  }
}
foreach region [dict keys $regions] {
  set count [expr {[dict exists $counts $region] ? [dict get $counts $region] : 0}]
  puts $summary [format "%-12s %6d overflow markers" $region $count]
  puts "FLOW-CONGESTION $region $count"
}
close $summary

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 2

save_stage
