# Layer and cut values fitted in run r06 to the kit's extraction of the
# routed block at the slow corner (capacitance scaled by 1.12), over the
# global-routed lengths of every net. The platform gives Metal5 0.086 fF/um,
# where this block's long nets see 0.19 fF/um, nearly half of it coupling,
# so the estimate put lane 1's power update about 0.5 ns ahead of sign-off.
# Resistance is about the technology LEF's 0.52 ohm/um, and a cut of the
# global route counts 14 ohm. The fast corner takes the capacitance scaled
# by 0.88 / 1.12, as sign-off does.
source $platform/setRC.tcl
foreach {corner scale} {slow 1.0 fast 0.786} {
  foreach {layer resistance capacitance} {
    Metal2 5.67E-04 1.343E-04
    Metal3 5.18E-04 1.768E-04
    Metal4 4.68E-04 1.565E-04
    Metal5 4.96E-04 1.881E-04
  } {
    set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$scale * $capacitance}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance 1.44E-02
  }

  # placement estimate
  # Fitted over Steiner lengths, so the resistance also carries the pin
  # access and detour of the routed nets.
  set_wire_rc -corner $corner -signal -resistance 9.9E-04 -capacitance [expr {$scale * 1.836E-04}]
  set_wire_rc -corner $corner -clock -resistance 1.01E-03 -capacitance [expr {$scale * 1.522E-04}]
}
