set final_db $::env(FINAL_DB)
set config_file $::env(IR_CONFIG)
set out $::env(CHECK_OUT)
set spef [file rootname $final_db]_slow.spef
foreach file [list $final_db $spef $config_file] {
  if {![file exists $file]} {
    puts "ir shift: FAIL, $file not found"
    exit 1
  }
}
if {[file mtime $spef] < [file mtime $final_db]} {
  puts "ir shift: FAIL, $spef is older than $final_db"
  exit 1
}
file mkdir $out

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(BUILD_DIR) [file dirname $final_db]
set input_db [file tail $final_db]
source flow/scripts/open.tcl
read_spef -corner slow $spef

# check_taps stops on a tap that misses its strap, because the solver would
# quietly move such a source to the nearest node
check_taps $config_file

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# shift activity
# The mode bits are held by the shift constraints, and scan_en, which they
# leave free for timing, is held high here as in a shift. Every scan
# cell, lockup latches included, changes in half of the 20 ns shift
# cycles, and the logic behind the chains follows as with random data.
# The functional inputs are held by the tester. The macro enables must be
# held low by the mode itself, so no macro is read or written.
set scan_outputs {}
set scan_flops 0
set lockup_latches 0
set enables {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match sg13g2_sdf* $master]} {
    lappend scan_outputs [get_pins $name/Q]
    incr scan_flops
  } elseif {[string match sg13g2_dllrq* $master] && [string match scan_lockup_* $name]} {
    lappend scan_outputs [get_pins $name/Q]
    incr lockup_latches
  } elseif {[[$inst getMaster] isBlock]} {
    foreach pin {A_MEN B_MEN A_BIST_MEN B_BIST_MEN} {
      lappend enables [get_pins $name/$pin]
    }
  }
}
if {!$scan_flops} {
  puts "ir shift: FAIL, no scan flops in $final_db"
  exit 1
}
set_case_analysis 1 [get_ports scan_en]
set_power_activity -input -activity 0.0 -duty 0.5
set_power_activity -input_ports [get_ports scan_in*] -activity 0.5 -duty 0.5 -clock clk_core
set_power_activity -pins $scan_outputs -activity 0.5 -duty 0.5 -clock clk_core
set free_enables [lmap pin $enables {expr {[sta::pin_sim_logic_value $pin] eq "0" ? [continue] : [get_full_name $pin]}}]
if {[llength $free_enables]} {
  puts "ir shift: FAIL, [llength $free_enables] macro enables not held low in shift mode: [lrange $free_enables 0 4]"
  exit 1
}
puts "ir shift: $scan_flops scan flops and $lockup_latches lockup latches at activity 0.5 on the 20 ns shift clock, [llength $enables] macro enables held low"

# The timer propagates transition densities, which add up along adder and
# multiplier trees to many transitions a cycle. With a new random vector
# each cycle, a node of signal probability p changes in at most 2p(1 - p)
# of the cycles, so every propagated output is capped there. Glitches are
# not counted, as in sign-off's own power check.
set scene [sta::find_scene slow]
set density_total [lindex [sta::design_power $scene] 3]
set period [expr {[get_property [get_clocks clk_core] period] * 1e-9}]
set capped {}
foreach inst [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
    lassign [get_property $pin activity] density duty origin
    set ceiling [expr {2 * $duty * (1 - $duty)}]
    if {$origin eq "propagated" && $density * $period > $ceiling} {
      lappend capped $pin $ceiling $duty
    }
  }
}
foreach {pin activity duty} $capped {
  set_power_activity -pins $pin -activity $activity -duty $duty -clock clk_core
}

# power
report_power -scene slow
lassign [sta::design_power $scene] internal switching leakage total
if {![string is double -strict $total] || $total <= 0 || $total != $total} {
  puts "ir shift: FAIL, no power figure"
  exit 1
}
puts [format "ir shift: %d outputs capped at 2p(1 - p), %.2f mW before" \
  [expr {[llength $capped] / 3}] [expr {$density_total * 1e3}]]
puts [format "ir shift: total power %.2f mW at the slow corner (internal %.2f, switching %.2f, leakage %.3f mW)" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

# grid resistance
# The solver takes the slow corner's values from set_layer_rc where the
# corner has them, and the flow's are fitted to signal wires (Metal1 ten
# times the kit's sheet resistance, vias 14.4 ohm a cut against 20), so
# the technology LEF's values are set both there and in the database. The
# solver multiplies a layer's resistance per micron by its minimum width,
# so a sheet value is given over that width.
set tech [ord::get_db_tech]
set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set text [read $lef]
close $lef
set kit_layers 0
foreach {-> name body} [regexp -all -inline {LAYER (\w+?)\n(.*?)\nEND \1\n} $text] {
  set layer [$tech findLayer $name]
  if {[regexp -line {^\s*RESISTANCE\s+RPERSQ\s+([\d.]+)} $body -> ohms]} {
    $layer setResistance $ohms
    if {[$layer getRoutingLevel] > 0} {
      set_layer_rc -corner slow -layer $name -resistance [expr {$ohms / ([$layer getWidth] / $dbu) * 1e-3}]
      incr kit_layers
    }
  } elseif {[regexp -line {^\s*RESISTANCE\s+([\d.]+)} $body -> ohms]} {
    $layer setResistance $ohms
    set lower [$layer getLowerLayer]
    if {$lower ne "NULL" && [$lower getRoutingLevel] > 0} {
      set_layer_rc -corner slow -via $name -resistance [expr {$ohms * 1e-3}]
      incr kit_layers
    }
  }
}
if {$kit_layers != 13} {
  puts "ir shift: FAIL, kit resistances found for $kit_layers of the 13 grid layers and cuts"
  exit 1
}

# supply taps
# each tap a source as wide as the TopMetal1 strap under it, at the slow
# corner's supply
set supply 1.08
set limit_pct 2.0
set config [open $config_file]
set text [read $config]
close $config
set spacers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set spacers [$inst getName] 1
  }
}
set failures 0
foreach {net level} [list VDD $supply VSS 0.0] {
  regexp -line "^sources\\.$net = \\\[(.*)\\\]\$" $text -> points
  set source_file $out/ir_shift_$net.src
  set sources [open $source_file w]
  foreach {-> layer x y} [regexp -all -inline {\["(\w+)", ([\d.]+), ([\d.]+)\]} $points] {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set width 0
    foreach wire [[$block findNet $net] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
            && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
          set width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin]) / $dbu}]
        }
      }
    }
    puts $sources "$x, $y, $width, $level"
    puts [format "ir shift: %s tap at (%.2f, %.2f) on %s, %.1f um wide" $net $x $y $layer $width]
  }
  close $sources
}

# spacer cells
# The grid is solved once as built and, in a session of its own, with the
# spacer cells taken out of the block in memory (the solver keeps the
# instances of its first analysis, so they can't be taken out after it).
# It merges a decap cell's Metal1 fingers with the rail and cuts the
# polygon into slices, and where the fingers of two rows overlap by a few
# nanometres a slice of up to 390 ohm lies in series with the rail (run
# i01). The spacer cells draw only leakage (0.03 mW), so the analysis
# without them stands for the silicon. Both must meet the limit. The
# database is never written.
set spacer_mode [expr {[info exists ::env(IR_SPACERS)] ? $::env(IR_SPACERS) : ""}]
if {$spacer_mode eq "kept"} {
  set analysis "as built"
  set suffix ""
} elseif {$spacer_mode eq "removed"} {
  set analysis "without spacer cells"
  set suffix _without_spacers
  foreach name [dict keys $spacers] {
    odb::dbInst_destroy [$block findInst $name]
  }
  puts "ir shift: [dict size $spacers] spacer cells taken out"
} else {
  puts "ir shift: FAIL, IR_SPACERS must be kept or removed, not '$spacer_mode'"
  exit 1
}

# analyses
foreach {net level} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net -voltage $level -corner slow
  set voltage_file $out/ir_shift_$net$suffix.csv
  file delete $voltage_file
  analyze_power_grid -net $net -corner slow -vsrc $out/ir_shift_$net.src -voltage_file $voltage_file

  # worst pin of a cell that draws current
  set drop -1.0
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    if {[dict exists $spacers $inst]} {
      continue
    }
    set here [expr {abs($volts - $level)}]
    if {$here > $drop} {
      set drop $here
      set worst [list $inst $x $y]
    }
  }
  close $handle
  if {$drop < 0} {
    puts "ir shift: FAIL, no voltages in $voltage_file"
    exit 1
  }
  set share [expr {100 * $drop / $supply}]
  set verdict [expr {$share <= $limit_pct ? "PASS" : "FAIL"}]
  puts [format "ir shift: %s %s %s worst drop %.2f mV, %.2f%% of %.2f V, limit %.0f%% (%s at %.1f, %.1f)" \
    $verdict $net $analysis [expr {$drop * 1e3}] $share $supply $limit_pct {*}$worst]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
if {$failures} {
  exit 1
}
