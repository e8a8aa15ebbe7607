# Shared by the freeze ECO's stages. Only the cells that a stage adds are
# legalized, and only the nets on their pins lose their wires and are
# routed again. Every other wire of the start database is kept, the macro
# and port nets included, so their margins stay as signed off.

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

proc cell_locations {} {
  set locations {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
  }
  return $locations
}

# nets on a macro pin or a port
proc edge_net {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

proc nets_of {insts} {
  set names {}
  foreach inst $insts {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
}

proc route_stage {options} {
  set block [ord::get_db_block]
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$options} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    # A pin without access (DRT-1231) or an off-grid segment read back
    # (DRT-1010) stops the router on an untouched net. That net alone
    # loses its wires, and the route runs again.
    set stopped {}
    foreach {-> name} [regexp -all -inline -line {DRT-1(?:010|231)\].*?\mnet (\S+?)\.?$} $log] {
      dict set stopped $name 1
    }
    if {![dict size $stopped]} {
      error $message
    }
    foreach name [dict keys $stopped] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::eco_rerouted $name
    }
    puts "eco: [dict size $stopped] nets where the router stopped routed again: [dict keys $stopped]"
  }
  error "eco: detailed route did not finish"
}

# Legalizes the cells that are new since the locations in before, with
# every start cell locked, routes the nets on their pins and writes
# STAGE.odb. The caller has started the incremental global route.
proc route_added {before stage} {
  set block [ord::get_db_block]
  set added {}
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    } else {
      lappend added $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $held {
    if {[dict get $before [$inst getName]] ne [concat [$inst getLocation] [$inst getOrient]]} {
      puts "eco: start cell [$inst getName] moved"
      incr moved
    }
  }
  if {$moved} {
    error "eco: $moved start cells moved in legalization"
  }
  check_placement -verbose

  set ::eco_rerouted {}
  set edge {}
  foreach name [nets_of $added] {
    set net [$block findNet $name]
    if {[edge_net $net]} {
      lappend edge $name
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend ::eco_rerouted $name
  }
  if {[llength $edge]} {
    error "eco: the change touches macro or port nets: $edge"
  }
  puts "eco: [llength $added] cells added, [llength $::eco_rerouted] nets on their pins routed again"
  global_route -end_incremental -congestion_report_file $::reports/${stage}_congestion.rpt

  set options [list -output_drc $::reports/${stage}_drc.rpt -verbose 1]
  route_stage $options
  for {set round 1} {$round <= 3 && [check_antennas -report_file $::reports/${stage}_antennas.rpt] > 0} {incr round} {
    repair_antennas sg13g2_antennanp
    route_stage $options
  }
  if {[check_antennas -report_file $::reports/${stage}_antennas.rpt] > 0} {
    error "eco: antenna violations left, see $::reports/${stage}_antennas.rpt"
  }
  global_connect

  set markers 0
  if {[file exists $::reports/${stage}_drc.rpt]} {
    set handle [open $::reports/${stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  set handle [open $::reports/${stage}_nets.txt w]
  puts $handle [join [lsort -unique $::eco_rerouted] \n]
  close $handle
  write_db $::build/$stage.odb
  if {$markers} {
    error "eco: $markers detailed-route violations left, see $::reports/${stage}_drc.rpt"
  }
}
