set views $::env(VIEWS)
set design $::env(DESIGN_NAME)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance $::env(TOLERANCE_NS)

proc fail { message } {
  puts "handoff_readback: FAIL $::mode $::corner: $message"
  exit 1
}

proc view { name } {
  set path [file join $::views $name]
  if {![file exists $path]} {
    fail "no view $path"
  }
  return $path
}

# the sign-off run's worst slack of this mode and corner, which counts register, port and reset endpoints
proc signoff_slack { check } {
  set handle [open $::env(SIGNOFF_REPORT)]
  set report [read $handle]
  close $handle
  set key "${check}_slack_${::mode}_${::corner}_ns"
  if {![regexp "\"$key\": (\[-+0-9.eE\]+)" $report -> value]} {
    fail "no figure $key in $::env(SIGNOFF_REPORT)"
  }
  return $value
}

# kit views of the corner, as the flow names them by the corner's first word
foreach lef $::env(READBACK_LEFS) {
  read_lef $lef
}
set corner_libs [string toupper [lindex [split $corner _] 0]]_LIB_FILES
if {![info exists ::env($corner_libs)]} {
  fail "no $corner_libs for corner $corner"
}
foreach lib $::env($corner_libs) {
  read_liberty $lib
}

# netlist, parasitics and constraints of the hand-off
read_verilog [view $design.v]
link_design $design
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
set ports [lsort $ports]
puts "handoff_readback: netlist [llength $ports] ports, [llength [get_cells *]] instances"
read_sdc [view sdc/$mode.sdc]
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef [view ${design}_$corner.spef]
report_parasitic_annotation

set failed 0
set line ""
foreach {check min_max} {setup -max hold -min} {
  set slack [sta::worst_slack $min_max]
  set reference [signoff_slack $check]
  set difference [expr {abs($slack - $reference)}]
  append line [format "%s%s %+.4f ns (sign-off %+.4f, difference %.4f)" [expr {$line eq "" ? "" : ", "}] \
    $check $slack $reference $difference]
  if {$difference > $tolerance} {
    set failed 1
  }
}
report_checks -path_delay max -digits 3 -format end
report_checks -path_delay min -digits 3 -format end

# the block's own abstract and its timing model must show the ports of the netlist
read_lef [view $design.lef]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  fail "no macro $design in $design.lef"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {double([$master getWidth]) / $units}]
set height [expr {double([$master getHeight]) / $units}]
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
if {abs($width - ($die_x1 - $die_x0)) > 0.001 || abs($height - ($die_y1 - $die_y0)) > 0.001} {
  fail "macro $design is $width x $height um, the die $die_x1 x $die_y1 um"
}
set lef_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
if {[lsort $lef_pins] ne $ports} {
  fail "the pins of $design.lef differ from the netlist's ports"
}

set model [view ${design}_$corner.lib]
read_liberty $model
set model_cells [get_lib_cells -quiet [file rootname [file tail $model]]/$design]
if {[llength $model_cells] != 1} {
  fail "no cell $design in [file tail $model]"
}
# the model lists the supply pins too, and each bus beside its bits
set model_names {}
foreach pin [get_lib_pins -of_objects $model_cells] {
  lappend model_names [get_name $pin]
}
set model_pins {}
foreach name $model_names {
  if {$name ni $supply_pins && [lsearch -glob $model_names "$name\\\[*"] < 0} {
    lappend model_pins $name
  }
}
set model_pins [lsort $model_pins]
if {$model_pins ne $ports} {
  fail "the pins of [file tail $model] differ from the netlist's ports"
}
puts "handoff_readback: $design.lef $width x $height um, [llength $lef_pins] signal and [llength $supply_pins] supply pins;\
  [file tail $model] [llength $model_pins] signal pins"

if {$failed} {
  fail "$line, more than $tolerance ns from the sign-off run"
}
puts "handoff_readback: PASS $mode $corner $line"
