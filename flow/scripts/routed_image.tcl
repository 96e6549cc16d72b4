source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_IN)

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
set die [[top_block] getDieArea]
save_image -width 600 -area [list 0 0 [dbu [$die xMax]] [dbu [$die yMax]]] $::env(IMAGE)
exit
