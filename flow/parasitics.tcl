# The platform's wire RC with the capacitance scaled to sign-off's
# extraction. On the routed channel (run record Flow parasitics calibrated)
# sign-off read 1.44 times the total wire capacitance that placement
# estimated and 1.22 times that of global routing, and repair_design had
# left 102 pins over their capacitance limit. Resistance is kept as given.
set placement_scale 1.44
set routing_scale 1.22

set file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $routing_scale}]
  } elseif {[regexp {^\s*set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
    set_wire_rc $kind -resistance $resistance -capacitance [expr {$capacitance * $placement_scale}]
  } elseif {[regexp {^\s*set_layer_rc -via } $line]} {
    eval $line
  } elseif {[regexp {^\s*set_} $line]} {
    error "parasitics.tcl: line of the platform's RC file not understood: $line"
  }
}
close $file
