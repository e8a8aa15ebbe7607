set ::clock_tree_built 1
set input_db 6_route.odb
source flow/scripts/open.tcl
source flow/scripts/repair.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set reports $build/reports
set_false_path -setup -from [get_ports scan_en]

# parasitics
# As for the stage reports: the kit's rules, with the capacitance scaled
# by 1.12 at the slow corner and 0.88 at the fast one.
proc read_extracted {} {
  global build
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build/6_eco_raw.spef
  set in [open $build/6_eco_raw.spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set out [open $build/6_eco_$corner.spef w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $out
    read_spef -corner $corner $build/6_eco_$corner.spef
  }
}
read_extracted

# {setup, hold} worst slack and electrical violations
proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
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
# Only new or resized cells move in legalization. Every net that touches
# one of them loses its wires and is routed again from new guides.
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
if {$electrical} {
  repair_design -slew_margin 10 -cap_margin 10
}
if {$setup < 0} {
  repair_timing -setup -repair_tns 100 -verbose
  remove_buffer_chains
}
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose
repair_shift_hold
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [lindex [dict get $before $inst] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst] || [dict get $before $inst] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched $net 1
      }
    }
  }
}
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
repair_antennas sg13g2_antennanp -iterations 5
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
check_antennas -report_file $reports/6_eco_antennas.rpt
global_connect

write_db $build/6_eco.odb
