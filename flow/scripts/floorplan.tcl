source [file join [file dirname [info script]] load.tcl]
load_stage 0

# synthesis buffers
if {$::env(REMOVE_ABC_BUFFERS)} {
  remove_buffers
}
report_units $::env(REPORTS)/synth_cells.txt

# die and core
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site CoreSite

# the platform's tracks miss the cells' grid, so Metal1 to Metal5 get 0.48 um across and 0.42 um up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source [file join [file dirname [info script]] pads.tcl]

save_stage
