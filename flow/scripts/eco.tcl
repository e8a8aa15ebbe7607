set ::clock_tree_built 1
set input_db 6_route.odb
source flow/scripts/open.tcl
source flow/scripts/rc.tcl
source flow/scripts/repair.tcl

set block [ord::get_db_block]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set reports $build/reports
set_false_path -setup -from [get_ports scan_en]

# Repair holds slews under 1 ns. The Liberty limits reach 2.5 ns at the
# slow corner, where a small gate on a long wire lost up to 2 ns once
# routed.
set_max_transition 1.0 [current_design]

# parasitics
source flow/scripts/parasitics.tcl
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
# Only new or resized cells move in legalization. Every net that touches a
# new, resized, moved or removed cell loses its wires and is routed again
# from new guides.
proc footprint {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      lappend nets [[$pin getNet] getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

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
repair_timing -hold -hold_margin 0.08 -max_buffer_percent 10 -verbose
repair_shift_hold global_routing

# The delay cells of hold repair have slow edges, and the SRAM inputs
# accept 0.6 ns at the slow corner and 0.38 ns at the fast one.
repair_design -slew_margin 30 -cap_margin 20

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 1] eq [lrange [footprint $inst] 0 1]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set touched {}
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set present $name 1
  set now [footprint $inst]
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    foreach net [lindex $now 2] {
      dict set touched $net 1
    }
    if {[dict exists $before $name]} {
      foreach net [lindex [dict get $before $name] 2] {
        dict set touched $net 1
      }
    }
  }
}
dict for {name was} $before {
  if {![dict exists $present $name]} {
    foreach net [lindex $was 2] {
      dict set touched $net 1
    }
  }
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental -congestion_report_file $reports/6_eco_congestion.rpt

# The router can stop with DRT-1010 on the off-grid access segments of an
# untouched net at an SRAM pin or a port when it rips that net up. In runs
# r05 and r06 every round named new nets at the SRAM pins and then at the
# ports, so after the first such stop every net on a macro pin or a port
# loses its wires. The nets it names lose theirs too, and the route is run
# again.
proc edge_nets {} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set names [$net getName] 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

proc route_eco {} {
  set options [list -output_drc $::reports/6_eco_drc.rpt -verbose 1]
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names {}
    foreach {-> name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $log] {
      dict set names $name 1
    }
    if {![dict size $names]} {
      error $message
    }
    if {$attempt == 0} {
      foreach name [edge_nets] {
        dict set names $name 1
      }
    }
    foreach name [dict keys $names] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: [dict size $names] nets with off-grid segments routed again"
  }
  error "eco: detailed route did not finish"
}

route_eco
for {set round 1} {$round <= 3 && [check_antennas -report_file $reports/6_eco_antennas.rpt] > 0} {incr round} {
  repair_antennas sg13g2_antennanp
  route_eco
}
check_antennas -report_file $reports/6_eco_antennas.rpt
global_connect

set markers 0
if {[file exists $reports/6_eco_drc.rpt]} {
  set handle [open $reports/6_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
write_db $build/6_eco.odb
if {$markers} {
  error "eco: $markers detailed-route violations left, see $reports/6_eco_drc.rpt"
}
