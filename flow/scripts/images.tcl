source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_IN)

gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# congestion over the macro field, the corridor and the west strip
if {$::env(IMAGE_KIND) eq "congestion"} {
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_display_controls "Instances/StdCells" visible false
  set core [core_box]
  save_image -width 800 -area [list [dbu [$core xMin]] [dbu [$core yMin]] [dbu [$core xMax]] [expr {[dbu [$core yMin]] + 1200}]] \
    $::env(IMAGE)
} else {
  save_image -width 800 $::env(IMAGE)
}
