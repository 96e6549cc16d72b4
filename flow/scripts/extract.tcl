source [file join [file dirname [info script]] backend.tcl]
read_db $::env(STAGE_IN)

# one set of the platform's rules serves both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT)
if {![file exists $::env(STAGE_OUT)]} {
  stage_fail "extraction found no wires"
}
