source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN_NAME)

# abstract and netlists, without the kit's filler cells
if {$::env(VIEW) eq "abstract"} {
  read_db $::env(STAGE_IN)
  set fillers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[string match sg13g2_fill_* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
  write_verilog -remove_cells $fillers $::env(HANDOFF_DIR)/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fillers $::env(HANDOFF_DIR)/$design.pg.v
  foreach file [list $design.lef $design.v $design.pg.v] {
    puts "FLOW-VIEW $file [file size $::env(HANDOFF_DIR)/$file] bytes"
  }
  exit
}

# Timing model of one corner, since with several loaded the fast model takes the slow clock-to-output.
# The corner is named as sign-off names it, and its first word selects the kit's views.
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper [lindex [split $corner _] 0]]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# the board drivers stay out, because write_timing_model would add their delay to every input arc
rename set_driving_cell ""
proc set_driving_cell { args } {}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set liberty $::env(LIBERTY)
write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name $design $liberty
puts "FLOW-VIEW [file tail $liberty] [file size $liberty] bytes"
