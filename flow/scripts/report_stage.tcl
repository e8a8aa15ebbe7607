set ::clock_tree_built 1
set stage $::env(STAGE)
set input_db $stage.odb
source flow/scripts/open.tcl

set mode $::env(SIGNOFF_MODE)
set report $build/reports/${stage}_$mode.rpt
file mkdir [file dirname $report]

# parasitics
switch $::env(PARASITICS) {
  placement {
    source flow/scripts/rc.tcl
    estimate_parasitics -placement
  }
  global_route {
    source flow/scripts/rc.tcl
    estimate_parasitics -global_routing
  }
  extracted {
    source flow/scripts/parasitics.tcl
    read_extracted $build/$input_db $build/$stage.spef {slow 1.12 fast 0.88}
  }
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

# {worst slack, total negative slack, failing endpoints} of one corner
proc slack_figures {corner side} {
  set worst [[lindex [find_timing_paths -scenes $corner -path_delay $side -sort_by_slack] 0] slack]
  set total 0.0
  set failing 0
  foreach end [find_timing_paths -scenes $corner -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [$end slack]}]
    incr failing
  }
  return [list [ns $worst] [ns $total] $failing]
}

# clock pins of the registers at the ports
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
      lappend inputs $port
    }
  }
  set pins {}
  foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    if {![$end is_path_delay] && [$end is_check]} {
      dict set pins [get_full_name [[$end target_clk_path] pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -flat -startpoints_only] {
    if {![$pin is_top_level_port]} {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [dict keys $pins]
}

sta::redirect_file_begin $report
sta::report_line "stage $stage, mode $mode, parasitics $::env(PARASITICS)"

# slack
set summary {}
foreach corner {slow fast} {
  lassign [slack_figures $corner max] setup_wns setup_tns setup_failing
  lassign [slack_figures $corner min] hold_wns hold_tns hold_failing
  sta::report_line [format "%s: setup WNS %s ns, TNS %s ns, %d failing; hold WNS %s ns, TNS %s ns, %d failing" \
    $corner $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing]
  lappend summary "$corner setup $setup_wns/$setup_tns hold $hold_wns/$hold_tns"
}

# clock arrivals
set clock_lines {}
set port_pins [port_registers]
foreach clock {clk_core tck} {
  lassign [::clock_arrival::measure $clock] name pins means
  foreach corner {slow fast} {
    if {![dict exists $means $corner]} {
      continue
    }
    set mean [dict get $means $corner]
    set times [lmap {pin corners} $pins {dict get $corners $corner}]
    set offset 0.0
    set offset_pin ""
    foreach {pin corners} $pins {
      if {[get_full_name $pin] in $port_pins} {
        set off [expr {abs([dict get $corners $corner] - $mean)}]
        if {$off > $offset} {
          set offset $off
          set offset_pin [get_full_name $pin]
        }
      }
    }
    lappend clock_lines [format "%s %s: mean register arrival %s ns, registers %s to %s ns, port registers within %s ns of the mean (%s)" \
      $clock $corner [ns $mean] [ns [tcl::mathfunc::min {*}$times]] [ns [tcl::mathfunc::max {*}$times]] [ns $offset] $offset_pin]
    if {$clock ne "clk_core"} {
      continue
    }
    set leads {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach name {A_CLK B_CLK} {
        set vertex [lindex [[get_pins [$inst getName]/$name] vertices] 0]
        lappend leads [expr {$mean - [dict get [::clock_arrival::at_vertex $vertex rise] clk_core $corner]}]
      }
    }
    lappend clock_lines [format "%s %s: macro clock pins %s to %s ns ahead of the mean" \
      $clock $corner [ns [tcl::mathfunc::min {*}$leads]] [ns [tcl::mathfunc::max {*}$leads]]]
  }
}
set slowest 0.0
set slowest_pin ""
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  if {$slew > $slowest} {
    set slowest $slew
    set slowest_pin [get_full_name $pin]
  }
}
lappend clock_lines [format "clock pins: slowest edge %s ns at the slow corner (%s)" [ns $slowest] $slowest_pin]
foreach line $clock_lines {
  sta::report_line $line
}

# hold buffers
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_line [format "hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
sta::report_line $hold_line

# worst paths
foreach corner {slow fast} {
  sta::report_line "\nsetup at the $corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 20 -format end
  report_checks -path_delay max -scenes $corner -group_path_count 2 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
  sta::report_line "\nhold at the $corner corner"
  report_checks -path_delay min -scenes $corner -group_path_count 20 -format end
  report_checks -path_delay min -scenes $corner -group_path_count 2 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

puts "$stage $mode: [join $summary {; }]"
foreach line $clock_lines {
  puts "$stage $mode: $line"
}
puts "$stage $mode: $hold_line"
