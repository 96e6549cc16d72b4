source [file join [file dirname [info script]] backend.tcl]
load_clocked_stage

# plain fill only, since the kit's decap cells break M1.b
filler_placement $::env(FILL_CELLS)
require_legal "after fill"

global_connect
require_supply_pins "at the finish"
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS)/grid_$net.rpt} message]} {
    stage_fail "$net grid: $message"
  }
  puts "FLOW-GRID $net connected"
}

report_units $::env(REPORTS)/final_cells.txt
write_def [file rootname $::env(STAGE_OUT)].def
write_verilog -remove_cells $::env(FILL_CELLS) [file rootname $::env(STAGE_OUT)].v
save_stage
