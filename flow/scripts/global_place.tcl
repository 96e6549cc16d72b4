source [file join [file dirname [info script]] load.tcl]
load_stage

set place_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

save_stage
