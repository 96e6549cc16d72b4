source [file join [file dirname [info script]] load.tcl]
load_stage 0

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap pitch from the drop budget of 1.6% of 1.2 V, 19 mV on each rail
# an assumed 0.15 W (125 mA, 86 mW of it in the nine macros) spread over the core and fed from the ring drops
# about 0.074 I Rs at the centre, where Rs is the strap sheet resistance times pitch over width
# TopMetal1 at 4 um every 100 um gives 0.53 ohm per square and about 5 mV, which leaves the rest for the ring,
# the rails and the macro straps
set strap_pitch 100

# core grid of ring, TopMetal1 straps up, TopMetal2 across and Metal1 rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10 -spacings 2 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4 -pitch $strap_pitch -offset 20 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6 -pitch $strap_pitch -offset 20 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macro grid of Metal5 across every macro onto its Metal4 VDD!, VDDARRAY! and VSS! pins
set macro_masters {}
foreach inst [insts_of_master RM_IHPSG13_1P_512x*_c2_bm_bist] {
  lappend macro_masters [[$inst getMaster] getName]
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -halo 2 -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width 2 -pitch 20 -offset 6
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# every supply pin on a net, and each core net whole from the pads
set loose {}
foreach inst [[top_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  stage_fail "[llength $loose] supply pins unconnected: [lrange $loose 0 9]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $::env(REPORTS)/grid_$net.rpt} result] || !$result} {
    stage_fail "power grid of $net is not whole: $result"
  }
}

save_stage
