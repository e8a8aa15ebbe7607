set ::clock_tree_built 1
set input_db 6_route.odb
source flow/scripts/open.tcl
source flow/scripts/rc.tcl
source flow/scripts/repair.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set reports $build/reports

# Repair holds slews under 1 ns. The Liberty limits reach 2.5 ns at the
# slow corner, where a small gate on a long wire lost up to 2 ns once
# routed.
set_max_transition 1.0 [current_design]

# parasitics
source flow/scripts/parasitics.tcl
set ::routes_after_extraction 1
read_extracted $build/6_route.odb $build/6_route.spef {slow 1.12 fast 0.88}

# {setup, hold} worst slack and electrical violations
proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set electrical [regexp -all -line {\(VIOLATED\)$} [sta::redirect_string_end]]
  puts [format "eco: setup %.3f ns, hold %.3f ns, %d slew, capacitance or fanout violations" \
    [expr {$setup * 1e9}] [expr {$hold * 1e9}] $electrical]
  return [list $setup $hold $electrical]
}

lassign [misses] setup hold electrical
if {$setup >= 0 && $hold >= 0 && !$electrical} {
  puts "eco: nothing to repair"
  write_db $build/6_eco.odb
  return
}

# repair on the routed database
# The misses are found on extracted parasitics, but repair runs on
# estimates: with the extraction loaded, every net that repair creates
# has no parasitics at all, and a delay cell on a long SRAM input net then
# came out with a 2.6 ns edge. The margins cover what the estimates miss.
source flow/scripts/eco_route.tcl

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
estimate_parasitics -global_routing
if {$electrical} {
  repair_design -slew_margin 30 -cap_margin 20
}
# Removing a buffer here stops the global router (GRT-0013), which holds
# no net structures of its own in this session, so setup repair keeps
# every buffer.
if {$setup < 0} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffer_removal -verbose
}
# The hold margin is wider than at the earlier stages: in run r04 two SRAM
# data inputs that these estimates gave 0.05 ns of hold slack missed by
# 4 ps on the extracted parasitics.
mark_hold_cells {repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10 -verbose}
repair_shift_hold global_routing

# The delay cells of hold repair have slow edges, and the SRAM inputs
# accept 0.6 ns at the slow corner and 0.38 ns at the fast one.
repair_design -slew_margin 30 -cap_margin 20

global_route -start_incremental
finish_eco $before 6_eco
