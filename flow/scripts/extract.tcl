source [file join [file dirname [info script]] backend.tcl]
read_db $::env(STAGE_IN)

# one set of the platform's rules serves both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_OUT)
if {![file exists $::env(STAGE_OUT)]} {
  stage_fail "extraction found no wires"
}

# Sign-off times the slow corner at 1.12 and the fast at 0.88 times the extracted capacitance, with the same
# resistance, so each corner gets a copy with that capacitance unit.
foreach {corner unit} {slow 1.12 fast 0.88} {
  set copy [file rootname $::env(STAGE_OUT)]_$corner.spef
  exec sed "s/^\\*C_UNIT 1 PF\$/*C_UNIT $unit PF/" $::env(STAGE_OUT) > $copy
  if {[catch {exec grep -c "^\\*C_UNIT $unit PF\$" $copy}]} {
    stage_fail "no capacitance unit set in $copy"
  }
}
