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

# the IR sources named for sign-off each lie on a strap of their own rail
proc check_taps {config_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set config [open $config_file]
  set text [read $config]
  close $config
  set taps 0
  foreach net {VDD VSS} {
    if {![regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> points]} {
      error "$config_file: no sources for $net"
    }
    foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points] {
      set px [expr {round($x * $dbu)}]
      set py [expr {round($y * $dbu)}]
      set found 0
      foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
              && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
            set found 1
          }
        }
      }
      if {!$found} {
        error "$net source at ($x, $y) is not on a $layer strap of $net"
      }
      incr taps
    }
  }
  if {$taps != 10} {
    error "expected ten supply taps, found $taps"
  }
  puts "supply taps: $taps on their straps"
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
