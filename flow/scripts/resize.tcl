source [file join [file dirname [info script]] load.tcl]
load_stage

set_dont_use $::env(DONT_USE_CELLS)

# nets that would cross a macro column leave each channel at its spine end
source [file join [file dirname [info script]] channel_buffers.tcl]
estimate_parasitics -placement

# slew, capacitance and fanout repair, then one tie cell per load
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# setup repair on placement wires, every violating endpoint
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

save_stage
