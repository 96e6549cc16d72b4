source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_IN)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
# the whole die, or IMAGE_AREA (x1 y1 x2 y2 in um) with the cells' outlines
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
} else {
  set die [[top_block] getDieArea]
  set area [list 0 0 [dbu [$die xMax]] [dbu [$die yMax]]]
}
save_image -width 600 -area $area $::env(IMAGE)
exit
