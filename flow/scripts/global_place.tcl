source [file join [file dirname [info script]] load.tcl]
load_stage

set place_args [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
if {$::env(GPL_TIMING_DRIVEN)} {
  lappend place_args -timing_driven
}
global_placement {*}$place_args

# read registers go to their macro's data pins, just past the halo, since the placer pulls them towards the
# lanes and leaves the macro's 6.6 ns access with a long wire to cross; detailed placement legalizes them there
set halo [um $::env(MACRO_HALO)]
set moved 0
foreach macro [insts_of_master RM_IHPSG13_*] {
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[$register getMaster] getName]]} {
        continue
      }
      set height [[$register getMaster] getHeight]
      if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $halo}]
      } else {
        set y [expr {[$box yMin] - $halo - $height}]
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
}
puts "FLOW-PLACE $moved read registers moved to their macro pins"

save_stage
