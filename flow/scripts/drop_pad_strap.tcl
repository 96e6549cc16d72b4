source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_IN)

# the north VDD pad loses its strap to the ring
set pad [[top_block] findInst u_pad_vdd_n]
set pad_box [$pad getBBox]
set dropped 0
foreach swire [[[top_block] findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] in {TopMetal1 TopMetal2}
        && [$box xMin] < [$pad_box xMax] && [$box xMax] > [$pad_box xMin]
        && [$box yMin] < [$pad_box yMax] && [$box yMax] > [$pad_box yMin]} {
      odb::dbSWire_destroy $swire
      incr dropped
      break
    }
  }
}
if {!$dropped} {
  stage_fail "no strap found at u_pad_vdd_n"
}

save_stage
