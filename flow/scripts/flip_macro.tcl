source [file join [file dirname [info script]] load.tcl]
read_db $::env(STAGE_IN)

foreach inst [insts_of_master RM_IHPSG13_1P_512x64_c2_bm_bist] {
  if {[regexp {g_bank\\?\[3\\?\]} [$inst getName]]} {
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
}

save_stage
