# the antenna rounds once more, on the wires that the ECO routed again
source [file join [file dirname [info script]] antenna.tcl]
