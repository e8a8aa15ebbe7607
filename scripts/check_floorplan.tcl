read_db $::env(BUILD_DIR)/4_place.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# targets
# The specification's 53% is read to the two figures given, 52.5% up to
# 53.5%, and its 1.6:1 to 1.55 up to 1.65. The outline is held to the band
# at the standard-cell area of RTL freeze, from which it was sized, and
# the placed design must stay under the band's top, since the clock tree
# and hold repair still add about a tenth to its cells.
source flow/scripts/freeze.tcl
set utilization_tolerance 0.5
set aspect_tolerance 0.05
set halo 10.0
set west_column 480.0
set macro_gap 20.0
set centre_gap 20.0
foreach name {freeze_cell_area target_utilization utilization_tolerance halo west_column macro_gap centre_gap} {
  if {[info exists ::env(CHECK_[string toupper $name])]} {
    set $name $::env(CHECK_[string toupper $name])
  }
}

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set outline_utilization [expr {100 * ($freeze_cell_area + $macro_area) / $core_area}]
set low [expr {$target_utilization - $utilization_tolerance}]
set high [expr {$target_utilization + $utilization_tolerance}]
puts [format "utilization %.2f%% placed (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
puts [format "utilization %.2f%% at the frozen cell area of %.0f um2" $outline_utilization $freeze_cell_area]
if {$outline_utilization < $low || $outline_utilization > $high} {
  fail [format "outline gives %.2f%% at the frozen cell area, outside %.1f to %.1f%%" $outline_utilization $low $high]
}
if {$utilization > $high} {
  fail [format "placed utilization %.2f%% over %.1f%%" $utilization $high]
}
set aspect [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]
puts [format "aspect ratio %.3f:1" $aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance} {
  fail [format "aspect ratio %.3f:1 outside %.2f to %.2f" $aspect \
    [expr {$target_aspect - $aspect_tolerance}] [expr {$target_aspect + $aspect_tolerance}]]
}

# macro rows and orientation
proc macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name not found"
  }
  return $inst
}

set coef_height [microns [[[macro u_lane0.u_coef0.u_macro] getMaster] getHeight]]
set rows [list \
  N1 0 {0 1 2} R0 [expr {$core_y1 - $coef_height}] \
  N2 0 {3 4 5} MX [expr {($core_y0 + $core_y1 + $centre_gap) / 2}] \
  S2 1 {3 4 5} R0 [expr {($core_y0 + $core_y1 - $centre_gap) / 2 - $coef_height}] \
  S1 1 {0 1 2} MX $core_y0]
foreach {row lane indexes orientation y} $rows {
  set x [expr {$core_x0 + $west_column}]
  foreach index $indexes {
    set inst [macro u_lane$lane.u_coef$index.u_macro]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], row $row needs $orientation"
    }
    if {abs([microns [$box yMin]] - $y) > 0.5} {
      fail [format "%s at y %.2f, row %s is at %.2f" [$inst getName] [microns [$box yMin]] $row $y]
    }
    if {abs([microns [$box xMin]] - $x) > 0.5} {
      fail [format "%s at x %.2f, expected %.2f" [$inst getName] [microns [$box xMin]] $x]
    }
    set x [expr {[microns [$box xMax]] + $macro_gap}]
  }
}

set power0 [[macro u_power0.u_ram.u_macro] getBBox]
set power1 [[macro u_power1.u_ram.u_macro] getBBox]
foreach {name box orientation} [list u_power0 $power0 R0 u_power1 $power1 MX] {
  set inst [macro $name.u_ram.u_macro]
  if {[$inst getOrient] ne $orientation} {
    fail "$name macro is [$inst getOrient], needs $orientation"
  }
  if {[microns [$box xMax]] > $core_x0 + $west_column} {
    fail "$name macro reaches past the west column"
  }
}
if {[$power0 yMin] <= [$power1 yMax]} {
  fail "lane 0 power macro is not above lane 1's"
}

# keep-outs
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] \
    [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
    [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}
set gap_y0 [expr {($core_y0 + $core_y1 - $centre_gap) / 2}]
lappend zones [list "centre gap" $core_x0 $gap_y0 $core_x1 [expr {$gap_y0 + $centre_gap}]]
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  foreach zone $zones {
    lassign $zone name zx0 zy0 zx1 zy1
    if {$x0 < $zx1 - 0.01 && $zx0 + 0.01 < $x1 && $y0 < $zy1 - 0.01 && $zy0 + 0.01 < $y1} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in keep-outs"
}

# pin sides
set centre_y [expr {([microns [$die yMin]] + [microns [$die yMax]]) / 2}]
set east_start [expr {$core_x0 + $west_column + 3 * [microns [[[macro u_lane0.u_coef0.u_macro] getMaster] getWidth]] + 2 * $macro_gap}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set bit -1
  regexp {\[(\d+)\]$} $name -> bit
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  set half [expr {$y > $centre_y ? "north" : "south"}]
  switch -glob $name {
    spec_in_data* {
      set wanted [list west [expr {$bit < 64 ? "north" : "south"}]]
    }
    res_out_data* {
      set wanted [list east [expr {$bit < 32 ? "north" : "south"}]]
    }
    spec_in_* - clk_core - rst_core_n {
      set wanted [list west $half]
    }
    res_out_* {
      set wanted [list east $half]
    }
    default {
      set column [expr {$x < $core_x0 + $west_column ? "west" : ($x > $east_start ? "east" : "row S1")}]
      if {$side ne "south" || $column eq "row S1"} {
        fail [format "%s on the %s edge at x %.1f, not under the west or east column" $name $side $x]
      }
      continue
    }
  }
  if {[list $side $half] ne $wanted} {
    fail "$name on the $half half of the $side edge, wanted [lindex $wanted 1] half of [lindex $wanted 0]"
  }
}

# routing layers
# signals stay on Metal1 to Metal5 and the grid tops out at TopMetal1, as
# the specification's routing limits state
set config [open signoff/keitele_tlc.limits.toml]
set limits [read $config]
close $config
regexp {top_layer = "(\w+)"} $limits -> top_layer
regexp {top_supply_layer = "(\w+)"} $limits -> top_supply_layer
set tech [ord::get_db_tech]
set signal_top [[$tech findLayer $top_layer] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
  fail "the flow routes signals up to $::env(MAX_ROUTING_LAYER), the limit is $top_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {![dict exists $layers $top_supply_layer]} {
    fail "$net has no straps on $top_supply_layer"
  }
  set top_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  foreach layer [dict keys $layers] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      fail "$net has shapes on $layer, above $top_supply_layer"
    }
  }
}

# scan
# every flop is a scan flop with its enable on scan_en, except the
# registers that hold the mode and the reset synchronizers
set unscanned {}
set loose 0
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL"} {
      incr loose
    }
  } elseif {[string match sg13g2_df* $master]} {
    lappend unscanned [string map {\\ {}} [$inst getName]]
  }
}
foreach name $unscanned {
  if {![regexp {^u_tap\.(state_q|instruction_q|instruction_shift_q|mode_scan|mode_bist)|^u_sync_(scan|bist)\.|^u_reset_(core|handshake)\.} $name]} {
    fail "$name is not a scan flop"
  }
}
if {$loose} {
  fail "$loose scan flops have no scan enable"
}

if {[llength $failures]} {
  error "floorplan check: [llength $failures] failures"
}
puts "floorplan check passed"
