set input_db $::env(PLACED_DB)
source flow/scripts/open.tcl
source flow/scripts/rc.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}
set buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

proc add_buffer {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_x]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# macro clock gates
# The read and write gates of every SRAM are taken off clk_core while the
# register trees are built, and get trees of their own afterwards. The
# builder would otherwise balance them with the registers, which puts the
# macro clock pins a gate delay behind the mean arrival instead of ahead.
set clock_net [$block findNet clk_core]
set macro_gates {}
foreach pin [$clock_net getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lappend macro_gates $inst
      break
    }
  }
}
foreach gate $macro_gates {
  [$gate findITerm CLK] disconnect
}
puts "cts: [llength $macro_gates] macro clock gates held out of the register tree"

# The placer pulls a macro clock gate towards its enable logic, up to 185 um
# from the macro's clock pins in run r04, where the gate's weak output then
# gave 160 to 190 ps edges at the typical corner. Each gate is moved to its
# macro's clock pin, where the legalizer finds it a site.
foreach gate $macro_gates {
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[[[$load getInst] getMaster] isBlock]} {
      lassign [$load getAvgXY] found x y
      $gate setLocation $x $y
      break
    }
  }
}

# halves
# The centre of the die is covered by macro rows N2 and S2, where the
# builder put the root of a single tree and the legalizer then moved its
# trunk buffers by up to 240 um. clk_core is therefore split at the die's
# middle into a north and a south half, each rooted in the west column at
# the height of its sinks, so that each tree centres on its lane channel.
set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]

# west column centre, between the core edge and the first coefficient macro
set macro_west [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] xMin] > [[$block getCoreArea] xMin] + 300 * $dbu} {
    set macro_west [expr {min($macro_west, [[$inst getBBox] xMin])}]
  }
}
set column_x [expr {([[$block getCoreArea] xMin] + $macro_west) / 2}]

set half_sinks {north {} south {}}
foreach pin [$clock_net getITerms] {
  set y [lindex [[$pin getInst] getLocation] 1]
  dict lappend half_sinks [expr {$y > $middle ? "north" : "south"}] $pin
}
set half_nets {}
dict for {half pins} $half_sinks {
  set total 0
  foreach pin $pins {
    set total [expr {$total + [lindex [[$pin getInst] getLocation] 1]}]
  }
  set y [expr {$total / [llength $pins]}]
  foreach pin $pins {
    $pin disconnect
  }
  set net [add_buffer sg13g2_buf_16 clock_${half}_root $clock_net $column_x $y]
  foreach pin $pins {
    $pin connect $net
  }
  dict set half_nets $half $net
  puts "cts: $half half, [llength $pins] sinks, root at [format %.0f [expr {$y / double($dbu)}]] um"
}

# register trees
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at
# most 8 sinks. Buffers stand up to 500 um apart on the trunks, since
# closer spacing only added stages on a 2.8 mm die.
clock_tree_synthesis -buf_list $buffers -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 500 -repair_clock_nets

# macro trees
# One for each half, rooted beside the clk_core pin. A second run
# of the builder in one session fails its characterization (CTS-0065)
# unless the first run's settings are cleared.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set port_x [expr {[$port_box xMax] + 10 * $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set macro_nets {}
foreach half {north south} {
  set net [add_buffer sg13g2_buf_8 clock_macro_${half}_root $clock_net $port_x $port_y]
  foreach gate $macro_gates {
    if {([lindex [$gate getLocation] 1] > $middle) == ($half eq "north")} {
      [$gate findITerm CLK] connect $net
    }
  }
  lappend macro_nets [$net getName]
}
foreach command [info commands ::cts::reset_*] {
  if {$command ne "::cts::reset_apply_ndr"} {
    $command
  }
}
clock_tree_synthesis -buf_list $buffers -root_buf sg13g2_buf_8 -sink_clustering_enable \
  -distance_between_buffers 500 -clk_nets $macro_nets

# clock fanout
# The builder puts no buffer at the short branch points of a small gated
# tree, so the root of the aligner's tree drove 32 leaf buffers and those of
# the output stage 16. Such loads are split into groups of up to 8 along the
# longer side of their spread, each behind a buffer at its centre.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set xs [lmap pin $loads {lindex [[$pin getInst] getLocation] 0}]
  set ys [lmap pin $loads {lindex [[$pin getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $loads]
  set groups [expr {([llength $sorted] + 7) / 8}]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lrange $sorted $first [expr {$first + $size - 1}]]
    set names [lmap pin $group {get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]}]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $names -buffer_name clock_split_$split
    set buffer [[[[lindex $group 0] getNet] getFirstOutput] getInst]
    set x [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex [[$pin getInst] getLocation] 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap pin $group {lindex [[$pin getInst] getLocation] 1}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr split
  }
}
puts "cts: $split buffers split clock nets of more than 8 loads"


detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# leaf placement
# The builder hangs registers on the nearest branch of its tree, up to
# 550 um away in run r04, where the output FIFO's gated leaves gave 186 ps
# edges at the typical corner against 150. A leaf buffer whose registers see
# more than 0.11 ns at the slow corner in the placement estimate (which gave
# 0.15 ns there) is moved to their centre, with the
# builder's dummy loads.
proc leaf_relocation {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} {
      continue
    }
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      continue
    }
    set sinks {}
    set dummies {}
    set slew 0.0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set load [$pin getInst]
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
      } elseif {[[$load getMaster] isBlock] || [$load findITerm Q] eq "NULL"} {
        set sinks {}
        break
      } else {
        lappend sinks $load
        set name [$load getName]/[[$pin getMTerm] getName]
        set slew [expr {max($slew, [get_property [get_pins $name] slew_max])}]
      }
    }
    if {![llength $sinks] || $slew <= 0.11} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $sinks {lindex [$load getLocation] 0}]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $sinks {lindex [$load getLocation] 1}]] / double([llength $sinks]))}]
    foreach inst [concat $buffer $dummies] {
      $inst setLocation $x $y
    }
    incr moved
  }
  puts "cts: $moved leaf buffers moved to their registers"
  return $moved
}

if {[leaf_relocation]} {
  detailed_placement
  estimate_parasitics -placement
}

# clock arrivals at the slow corner, in ns
proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}

proc gate_arrivals {gates} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach gate $gates {
    set total 0.0
    set count 0
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getName] in {A_CLK B_CLK}} {
        set pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set total [expr {$total + [dict get $times clk_core slow] * 1e9}]
        incr count
      }
    }
    dict set arrivals $gate [expr {$total / $count}]
  }
  return $arrivals
}

# Inserts a chain of buffers right after the driver of a net, beside the
# instance given.
proc delay_net {net count master prefix beside} {
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $master -net [get_name [get_nets [$net getName]]] \
      -buffer_name ${prefix}_$::delay_stages
    incr ::delay_stages
    foreach load [$net getITerms] {
      set buffer [$load getInst]
    }
    $buffer setLocation {*}[$beside getLocation]
    $buffer setPlacementStatus PLACED
  }
}

# Inserts a chain of buffers ahead of an input pin.
proc delay_pin {inst pin count master prefix} {
  for {set stage 0} {$stage < $count} {incr stage} {
    insert_buffer -buffer_cell $master -load_pins [get_pins [$inst getName]/$pin] \
      -buffer_name ${prefix}_$::delay_stages
    incr ::delay_stages
    set buffer [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
  }
}

proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

# Stages for a gap in ns. The first round covers 80% of the gap at the
# nominal stage delay, and later rounds use the delay measured on that
# chain, since a stage's delay depends on its load and place.
proc stages_for {gap delay first} {
  if {$first} {
    return [expr {max(0, int(0.8 * $gap / $delay))}]
  }
  return [expr {max(0, round($gap / $delay))}]
}

proc measured {delay before after count} {
  if {$count == 0 || $before - $after < 0.02 * $count} {
    return $delay
  }
  return [expr {($before - $after) / $count}]
}

# macro lead
# Every macro clock pin is brought to 0.7 ns ahead of the mean register
# arrival at the slow corner. The macro trees leave the register tree at the
# port, so a read pays OCV on both clocks' whole insertion, about 0.27 ns,
# and the lead covers it. Stages after each macro root first delay the
# latest macro of its half to that time, and stages ahead of each gate then
# delay the others.
set macro_lead 0.7
set stage_delay 0.1
set delay_stages 0
set target [expr {[register_mean clk_core] - $macro_lead}]

foreach half {north south} {
  set gates {}
  foreach gate $macro_gates {
    if {([lindex [$gate getLocation] 1] > $middle) == ($half eq "north")} {
      lappend gates $gate
    }
  }
  set root [$block findInst clock_macro_${half}_root]
  set delay $stage_delay
  set gap [expr {$target - [tcl::mathfunc::max {*}[dict values [gate_arrivals $gates]]]}]
  for {set round 0} {$round < 5} {incr round} {
    set count [stages_for $gap $delay [expr {$round == 0}]]
    if {!$count} {
      break
    }
    delay_net [[$root findITerm X] getNet] $count sg13g2_buf_4 clock_macro_delay $root
    settle
    set before $gap
    set gap [expr {$target - [tcl::mathfunc::max {*}[dict values [gate_arrivals $gates]]]}]
    set delay [measured $delay $before $gap $count]
  }
}
set root_stages $delay_stages

set gate_delay {}
set gate_gap {}
dict for {gate arrival} [gate_arrivals $macro_gates] {
  dict set gate_delay $gate $stage_delay
  dict set gate_gap $gate [expr {$target - $arrival}]
}
for {set round 0} {$round < 5} {incr round} {
  set added {}
  foreach gate $macro_gates {
    set count [stages_for [dict get $gate_gap $gate] [dict get $gate_delay $gate] [expr {$round == 0}]]
    if {$count} {
      delay_pin $gate CLK $count sg13g2_buf_2 clock_macro_pad
      dict set added $gate $count
    }
  }
  if {![dict size $added]} {
    break
  }
  settle
  dict for {gate arrival} [gate_arrivals $macro_gates] {
    set gap [expr {$target - $arrival}]
    if {[dict exists $added $gate]} {
      dict set gate_delay $gate [measured [dict get $gate_delay $gate] [dict get $gate_gap $gate] $gap [dict get $added $gate]]
    }
    dict set gate_gap $gate $gap
  }
}
puts "cts: $root_stages stages after the macro roots, [expr {$delay_stages - $root_stages}] ahead of the macro gates"

# tck latency
# In shift mode the tester drives tck and clk_core in phase, and the
# functional crossings between them are timed for hold. Stages after the
# tck pin bring its registers to the mean arrival of clk_core.
set tck_net [$block findNet tck]
set tck_root [[lindex [$tck_net getITerms] 0] getInst]
set first_stage $delay_stages
set delay $stage_delay
set gap [expr {[register_mean clk_core] - [register_mean tck]}]
for {set round 0} {$round < 5} {incr round} {
  set count [stages_for $gap $delay [expr {$round == 0}]]
  if {!$count} {
    break
  }
  delay_net $tck_net $count sg13g2_buf_4 clock_tck_delay $tck_root
  settle
  set before $gap
  set gap [expr {[register_mean clk_core] - [register_mean tck]}]
  set delay [measured $delay $before $gap $count]
}
puts "cts: [expr {$delay_stages - $first_stage}] stages after the tck pin"

# constraints with the tree
# The SDC is read again, so that the port budgets count from the mean
# register arrival.
set ::clock_tree_built 1
read_constraints
sta::set_analysis_type_cmd on_chip_variation
estimate_parasitics -placement

set arrivals [dict values [gate_arrivals $macro_gates]]
puts [format "cts: mean register arrival %.3f ns, macro clock pins %.3f to %.3f ns, tck registers %.3f ns at the slow corner" \
  [register_mean clk_core] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [register_mean tck]]

write_db $build/5_1_tree.odb

# timing repair
# Both corners are loaded, so hold is mended at the fast corner and setup
# at the slow one. The first setup margin covers the loss seen between the
# tree and global routing.
source flow/scripts/repair.tcl

# Repair holds slews under 1 ns. The Liberty limits reach 2.5 ns at the
# slow corner, where a small gate on a long wire lost up to 2 ns once
# routed.
set_max_transition 1.0 [current_design]
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
remove_buffer_chains
mark_hold_cells {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose}
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -verbose
remove_buffer_chains
mark_hold_cells {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose}
detailed_placement
repair_shift_hold placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_design_area

write_db $build/5_cts.odb
