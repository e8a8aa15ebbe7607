# The platform's layer resistances are three to five times what the kit's
# extraction rules give on the routed block, which made long wires, and the
# clock branches that have them, look slow before routing. Resistance is
# taken from the technology LEF (0.103 ohm a square at 0.2 um), vias from
# its 20 ohm a cut, and the platform's capacitance is scaled to what the
# extraction gave at the slow corner (0.93).
source $platform/setRC.tcl
foreach {layer capacitance} {Metal2 1.69121E-04 Metal3 1.82832E-04 Metal4 1.66454E-04 Metal5 8.57431E-05} {
  set_layer_rc -layer $layer -resistance 5.15E-04 -capacitance [expr {0.93 * $capacitance}]
}
foreach via {Via1 Via2 Via3 Via4} {
  set_layer_rc -via $via -resistance 2.0E-02
}
set_wire_rc -signal -resistance 5.15E-04 -capacitance [expr {0.93 * 1.73072E-04}]
set_wire_rc -clock -resistance 5.15E-04 -capacitance [expr {0.93 * 1.44812E-04}]
