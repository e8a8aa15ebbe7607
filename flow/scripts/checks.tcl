# every macro fixed, in R0 or MX, inside the core, on the manufacturing
# grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      error "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macro $name is off the manufacturing grid"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
        error "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "macros: [llength $macros] fixed, inside the core and apart"
}

# every supply pin on its net, and each net's shapes and cells joined to
# the grid; before placement only the grid itself can be judged
proc check_supplies {{floorplanning 0}} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pin [$inst getITerms] {
      if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
        error "[$inst getName]/[[$pin getMTerm] getName] has no supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# supply taps
# Five taps per rail on the TopMetal1 straps: VDD at 1/6, 1/2 and 5/6 of
# the die width on the north edge and at 1/3 and 2/3 on the south edge,
# VSS the other way round, each on the centre line of the nearest strap of
# its rail and 2 um inside the die edge. Returns {net {layer x y} ...}.
proc supply_taps {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set width [expr {([$die xMax] - [$die xMin]) / $dbu}]
  set north [expr {[$die yMax] / $dbu - 2.0}]
  set south [expr {[$die yMin] / $dbu + 2.0}]
  set places [dict create \
    VDD [list $north {1 3 5} $south {2 4}] \
    VSS [list $north {2 4} $south {1 3 5}]]
  set taps {}
  foreach net {VDD VSS} {
    set centres {}
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getDY] > [$box getDX]} {
          lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
      }
    }
    if {![llength $centres]} {
      error "no TopMetal1 straps on $net"
    }
    foreach {y sixths} [dict get $places $net] {
      foreach sixth $sixths {
        set aim [expr {[$die xMin] / $dbu + $width * $sixth / 6.0}]
        set best [lindex $centres 0]
        foreach x $centres {
          if {abs($x - $aim) < abs($best - $aim)} {
            set best $x
          }
        }
        dict lappend taps $net [list TopMetal1 [format %.2f $best] [format %.2f $y]]
      }
    }
  }
  return $taps
}

# The sign-off configuration must name exactly the taps above. They are
# also written to supply_taps.toml in the build folder, from which
# 'make supply-taps' copies them into the configuration.
proc check_taps {config_file} {
  set config [open $config_file]
  set text [read $config]
  close $config
  set taps [supply_taps]
  set fragment [open $::build/supply_taps.toml w]
  foreach net {VDD VSS} {
    set points {}
    foreach tap [dict get $taps $net] {
      lassign $tap layer x y
      lappend points "\[\"$layer\", $x, $y\]"
    }
    puts $fragment "sources.$net = \[[join $points {, }]\]"
  }
  close $fragment
  set count 0
  foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> points]} {
      error "$config_file: no sources for $net"
    }
    set named [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points]
    set expected [dict get $taps $net]
    if {[llength $named] != 4 * [llength $expected]} {
      error "$config_file: [expr {[llength $named] / 4}] $net sources, expected [llength $expected]"
    }
    foreach {-> layer x y} $named tap $expected {
      lassign $tap want_layer want_x want_y
      if {$layer ne $want_layer || abs($x - $want_x) > 0.005 || abs($y - $want_y) > 0.005} {
        error "$config_file: $net source at ($x, $y) on $layer, the grid puts it at ($want_x, $want_y);\
          run 'make supply-taps'"
      }
      incr count
    }
  }
  puts "supply taps: $count on their straps, as in $config_file"
}

# nothing untimed but the scan inputs that wait for chain stitching;
# inputs without a delay are left to set_max_delay, which bounds the two
# asynchronous resets
proc check_endpoints {mode} {
  set open_scan_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SCD]
    if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
      dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SCD" 1
    }
  }
  set untimed {}
  set unstitched 0
  foreach finding [sta::check_timing_cmd 0 0 0 1 1 1 1] {
    foreach name [lrange $finding 1 end] {
      if {[dict exists $open_scan_inputs $name]} {
        incr unstitched
      } else {
        lappend untimed "[lindex $finding 0] $name"
      }
    }
  }
  puts "$mode: $unstitched unstitched scan inputs"
  if {[llength $untimed]} {
    puts [join [lrange $untimed 0 20] \n]
    error "$mode: [llength $untimed] untimed items"
  }
}
