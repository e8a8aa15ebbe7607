set ::clock_tree_built 1
set input_db 7_freeze.odb
source flow/scripts/open.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/eco_freeze_route.tcl

set block [ord::get_db_block]
set reports $build/reports
set_false_path -setup -from [get_ports scan_en]

set ::routes_after_extraction 1
read_extracted $build/7_freeze.odb $build/7_freeze.spef {slow 1.12 fast 0.88}

# watched endpoints
# The data and scan pins of every register on a net that the edit
# rerouted: the new and changed registers, the chain neighbours, and the
# registers on the clock, reset and scan enable nets that gained a pin.
set handle [open $reports/7_freeze_nets.txt]
set rerouted [split [string trim [read $handle]] \n]
close $handle
set watched {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: rerouted net $name is gone"
  }
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {[string match sg13g2_*df* [[$inst getMaster] getName]]} {
      foreach data {D SCD} {
        dict set watched "[$inst getName]/$data" 1
      }
    }
  }
}
puts "eco: [dict size $watched] register pins watched"

proc worst_slack {pin kind corner} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# hold targets, ns
# Release 1.0's worst hold slacks are +0.024 (fast) and +0.100 (slow). A
# watched pin below these targets gets a delay cell, so that no mode's
# worst slack falls below the release's.
set targets {fast 0.030 slow 0.110}
set setup_floor 0.5

set before [cell_locations]
global_route -start_incremental
set delayed {}
set report [open $reports/7_timing_watched.rpt w]
foreach mode {flow shift} {
  if {$mode eq "shift"} {
    foreach {from to} {tck clk_core clk_core tck} {
      unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    }
    set ::env(SIGNOFF_MODE) shift
    read_constraints
  }
  foreach pin [lsort [dict keys $watched]] {
    set line [list $mode $pin]
    foreach corner {fast slow} {
      set hold [worst_slack $pin min $corner]
      lappend line $corner $hold
      if {$hold ne "" && $hold < [dict get $targets $corner]} {
        dict set delayed $pin 1
      }
    }
    set setup [worst_slack $pin max slow]
    lappend line setup $setup
    puts $report [join $line \t]
    if {$mode eq "flow" && $setup ne "" && $setup < $setup_floor} {
      puts "eco: setup slack of $pin is $setup ns"
    }
  }
}
close $report

set added 0
foreach name [dict keys $delayed] {
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set buffer eco_freeze_hold_$added
  insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name $buffer
  # insert_buffer may add a number to the name that it is given
  set inst [$block findInst $buffer]
  if {$inst eq "NULL"} {
    foreach candidate [$block getInsts] {
      if {[string match ${buffer}* [$candidate getName]] && ![dict exists $before [$candidate getName]]} {
        set inst $candidate
      }
    }
  }
  if {$inst eq "NULL"} {
    error "eco: no cell named $buffer after insert_buffer"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr added
}
puts "eco: $added watched pins delayed"

if {!$added} {
  global_route -end_incremental
  set handle [open $reports/7_timing_nets.txt w]
  close $handle
  write_db $build/7_timing.odb
  return
}
global_connect
route_added $before 7_timing
