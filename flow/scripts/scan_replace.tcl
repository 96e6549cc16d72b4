source [file join [file dirname [info script]] load.tcl]
load_stage

# scan_replace runs ahead of the grid, because it crashes on IHP once the grid exists
scan_replace

# every register is a scan flop now
set plain {}
foreach inst [[top_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfr* $master] || [string match {sg13g2_dl[hl]*} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  stage_fail "[llength $plain] registers without scan: [lrange $plain 0 9]"
}
puts "FLOW-SCAN [llength [insts_of_master sg13g2_sdf*]] scan flops"

save_stage
