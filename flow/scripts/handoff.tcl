source [file join [file dirname [info script]] load.tcl]

set design $::env(DESIGN_NAME)

# abstract and netlists
if {$::env(VIEW) eq "abstract"} {
  read_db $::env(STAGE_IN)
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
  write_verilog -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_DIR)/$design.v
  write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $::env(HANDOFF_DIR)/$design.pg.v
  foreach file [list $design.lef $design.v $design.pg.v] {
    puts "FLOW-VIEW $file [file size $::env(HANDOFF_DIR)/$file] bytes"
  }
  exit
}

# timing model of one corner, since with several loaded the fast model takes the slow clock-to-output
set corner $::env(CORNER)
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_IN)

# the board drivers stay out, because write_timing_model would add their delay to every input arc
rename set_driving_cell ""
proc set_driving_cell { args } {}
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  # an unrouted stand-in has no wires, so its parasitics are estimated from placement
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set liberty $::env(LIBERTY)
write_timing_model -library_name [file rootname [file tail $liberty]] -cell_name $design $liberty
puts "FLOW-VIEW [file tail $liberty] [file size $liberty] bytes"
