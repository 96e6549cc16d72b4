# the sign-off extraction scales every capacitance by 1.12 at slow and 0.88 at fast and keeps the resistance, so these corners do the same
foreach corner $::env(CORNERS) {
  set scale [dict get {slow 1.12 typ 1.00 fast 0.88} $corner]

  # layers at typical, kohm/um and pF/um
  foreach {layer resistance capacitance} {
    Metal1    6.88E-04 1.64E-04
    Metal2    4.38E-04 1.558E-04
    Metal3    4.41E-04 1.694E-04
    Metal4    4.36E-04 1.698E-04
    Metal5    4.39E-04 1.712E-04
    TopMetal1 1.10E-05 1.57E-04
    TopMetal2 5.5E-06  1.18E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }

  # vias, kohm per cut
  foreach {via resistance} {Via1 20.0E-03 Via2 20.0E-03 Via3 20.0E-03 Via4 20.0E-03 TopVia1 4.0E-03 TopVia2 2.2E-03} {
    set_layer_rc -corner $corner -via $via -resistance $resistance
  }

  # placement estimate
  # The wire resistance is above the layers' because a Steiner tree carries no vias between layers, and it is set
  # so that the summed Elmore delay over all nets matches the extraction.
  set_wire_rc -corner $corner -signal -resistance 7.1E-04 -capacitance [expr {1.709E-04 * $scale}]
  set_wire_rc -corner $corner -clock -resistance 5.0E-04 -capacitance [expr {1.592E-04 * $scale}]
}
