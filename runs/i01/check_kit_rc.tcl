# The solver takes the slow corner's layer values from set_layer_rc, not the
# database values that the check writes, so the kit's values are also set
# there before each analysis. Resistance per micron is the sheet value over
# the layer's minimum width, which the solver multiplies back.
rename analyze_power_grid analyze_power_grid_flow
proc analyze_power_grid {args} {
  foreach {layer ohms width} {Metal1 0.135 0.16 Metal2 0.103 0.20 Metal3 0.103 0.20 Metal4 0.103 0.20 Metal5 0.103 0.20} {
    set_layer_rc -corner slow -layer $layer -resistance [expr {$ohms / $width * 1e-3}]
  }
  foreach {via ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -corner slow -via $via -resistance [expr {$ohms * 1e-3}]
  }
  analyze_power_grid_flow {*}$args
  if {[info exists ::env(SPICE_OUT)] && [lindex $args 1] eq "VDD"} {
    write_pg_spice -net VDD -vsrc [lindex $args 5] -corner slow $::env(SPICE_OUT)
  }
}

source scripts/check_ir_shift.tcl
