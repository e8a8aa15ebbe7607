set ::clock_tree_built 1
set step $::env(ROUTE_STEP)
set input_db [dict get {global 5_cts.odb detailed 6_grt.odb} $step]
source flow/scripts/open.tcl
source flow/scripts/rc.tcl
source flow/scripts/repair.tcl
source flow/scripts/sram_diodes.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set diode sg13g2_antennanp

# Repair holds slews under 1 ns. The Liberty limits reach 2.5 ns at the
# slow corner, where a small gate on a long wire lost up to 2 ns once
# routed.
set_max_transition 1.0 [current_design]
set reports $build/reports
file mkdir $reports

# layers
# Signals and clocks use Metal2 to Metal5, with Metal1 for pin access only.
# Metal2 is kept mostly for pin access, and Metal3 half free, which
# shortened detailed routing at this size.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc route_changes {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::reports/6_grt_incremental.rpt
}

if {$step eq "global"} {

  # global route
  # Overflow stops the stage, since detailed routing would not converge.
  pin_access
  if {[catch {global_route -congestion_iterations 50 -congestion_report_file $reports/6_grt_congestion.rpt \
      -verbose} message]} {
    write_db $build/6_grt_failed.odb
    error "global route: $message; see $reports/6_grt_congestion.rpt and 6_grt_failed.odb"
  }

  # timing repair
  # On the routed block, long nets in crowded channels came out up to
  # 0.3 ns slower and SRAM input edges up to 50% slower than these
  # estimates, hence the margins.
  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  repair_design -slew_margin 30 -cap_margin 20
  route_changes
  estimate_parasitics -global_routing
  useful_skew
  route_changes
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose

  # The removal merges nets, and the router's incremental update stopped
  # on one of them (GRT-0267, run r10), so the estimate is taken from
  # placement while the chains go and the whole block is routed again.
  estimate_parasitics -placement
  remove_buffer_chains
  global_route -congestion_iterations 50 -congestion_report_file $reports/6_grt_rerouted.rpt
  estimate_parasitics -global_routing
  mark_hold_cells {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose}
  route_changes
  repair_shift_hold global_routing
  route_changes

  # The hold buffers on the SRAM inputs come with slow edges, and the SRAM
  # views limit input slew to 0.6 ns at the slow corner and 0.38 ns at the
  # fast one.
  estimate_parasitics -global_routing
  repair_design -slew_margin 30 -cap_margin 20
  route_changes

  # antennas
  # The SRAM inputs get their diodes once every repair that could split
  # their nets has run (flow/scripts/sram_diodes.tcl gives the reason).
  global_route -start_incremental
  sram_input_diodes sram_diode
  global_connect
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_grt_diodes.rpt
  repair_antennas $diode -iterations 5 -ratio_margin 30
  check_placement -verbose
  check_antennas -report_file $reports/6_grt_antennas.rpt

  estimate_parasitics -global_routing
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_design_area
  write_db $build/6_grt.odb

} else {

  if {![grt::have_routes]} {
    error "6_grt.odb holds no global route"
  }

  # detailed route
  # Each round of antenna repair is followed by another detailed route.
  set route_options [list \
    -output_drc $reports/6_route_drc.rpt -output_maze $reports/6_route_maze.log -verbose 1]
  detailed_route {*}$route_options
  for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/6_route_antennas.rpt] > 0} {incr round} {
    repair_antennas $diode
    detailed_route {*}$route_options
  }
  check_antennas -report_file $reports/6_route_antennas.rpt

  set markers 0
  if {[file exists $reports/6_route_drc.rpt]} {
    set handle [open $reports/6_route_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  report_design_area
  write_db $build/6_route.odb
  if {$markers} {
    error "route: $markers detailed-route violations left, see $reports/6_route_drc.rpt"
  }
  puts "route: no detailed-route violations"
}
