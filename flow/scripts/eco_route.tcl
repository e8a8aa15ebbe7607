source flow/scripts/sram_diodes.tcl

# Shared by the ECO stages: after a stage's edits, only new or resized
# cells move in legalization, and every net that touches a new, resized,
# moved or removed cell loses its wires and is routed again from new
# guides.
proc footprint {inst} {
  set nets {}
  foreach pin [$inst getITerms] {
    if {[$pin getNet] ne "NULL" && ![[$pin getNet] isSpecial]} {
      lappend nets [[$pin getNet] getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

# The router stops with DRT-1010 on the off-grid access segments of an
# untouched net at an SRAM pin or a port when it reads that net's wires
# back. In runs r05 and r06 the stops named nets at the SRAM pins and then
# at the ports, and in r11 a second route after such a stop left 5,107
# pins unreached (DRT-0206). So every net on a macro pin or a port loses
# its wires ahead of each route and is routed again from its guides.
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
  set options [list -output_drc $::reports/${::eco_name}_drc.rpt -verbose 1]
  set cleared 0
  foreach name [edge_nets] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: $cleared nets at macro pins and ports routed again"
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
# Legalizes and routes what changed since the footprints in before, repairs
# antennas and writes STAGE.odb. The caller starts the incremental global
# route.
proc finish_eco {before stage} {
  set ::eco_name $stage
  # an SRAM input whose net the edits split or moved gets its diode again
  # (the name starts with a letter, as a Verilog name must)
  sram_input_diodes sram_diode_$stage
  global_connect
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  foreach inst [[ord::get_db_block] getInsts] {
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
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $::reports/${stage}_congestion.rpt

  route_eco
  for {set round 1} {$round <= 3 && [check_antennas -report_file $::reports/${stage}_antennas.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp
    route_eco
  }
  check_antennas -report_file $::reports/${stage}_antennas.rpt
  global_connect

  set markers 0
  if {[file exists $::reports/${stage}_drc.rpt]} {
    set handle [open $::reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  write_db $::build/$stage.odb
  if {$markers} {
    error "eco: $markers detailed-route violations left, see $::reports/${stage}_drc.rpt"
  }
}
