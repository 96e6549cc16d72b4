source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_IN)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::fit

if {$::env(IMAGE_KIND) eq "placed"} {
  set die [[top_block] getDieArea]
  save_image -width 800 -area [list 0 0 [dbu [$die xMax]] [dbu [$die yMax]]] $::env(IMAGE)
} else {
  # global route's overflow markers over the macro field, the corridor and the west strip
  gui::select_marker_category [[top_block] findMarkerCategory "Global route"]
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  set core [core_box]
  save_image -width 800 -area [list [dbu [$core xMin]] [dbu [$core yMin]] [dbu [$core xMax]] [expr {[dbu [$core yMin]] + 1200}]] \
    $::env(IMAGE)
}
exit
