set ::clock_tree_built 1
set input_db 6_eco.odb
source flow/scripts/open.tcl
source flow/scripts/repair.tcl
source flow/scripts/eco_route.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set_max_transition 1.0 [current_design]

# The first ECO round repairs on estimates, which gave lane 1's power
# update about 0.5 ns more slack than the extraction in run r06. This round
# reads the misses on the extracted parasitics and mends each one with a
# cell placed by hand: a strong buffer after a weak driver of a long net on
# a setup path, a buffer at an SRAM pin whose edge is too slow or at a
# macro output that drives too much, and a delay cell at a shift-mode hold
# endpoint.
source flow/scripts/parasitics.tcl
set ::routes_after_extraction 1
read_extracted $build/6_eco.odb $build/6_eco.spef {slow 1.12 fast 0.88}

# The incremental global route starts ahead of the edits, so that it
# gives guides to every net they add. Started after them, it left seven
# of the hold cells' output nets unrouted (r07).
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
global_route -start_incremental
set added 0

# insert_buffer may add a number to the name it is given
proc place_beside {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    foreach candidate [[ord::get_db_block] getInsts] {
      if {[string match ${name}* [$candidate getName]]} {
        set inst $candidate
      }
    }
  }
  if {$inst eq "NULL"} {
    error "eco: no cell named $name after insert_buffer"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

# setup
# A driver that takes more than 0.3 ns on a failing path, and is not a
# register or a clock gate, gets a buffer after it, beside it.
set drivers {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max 0.0] {
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$arrival - $previous > 0.3 && ![string match sg13g2_*df* $master]
          && ![string match sg13g2_*lgcp* $master] && ![string match *dlygate* $master]} {
        dict set drivers [get_full_name $pin] 1
      }
    }
    set previous $arrival
  }
}
foreach name [dict keys $drivers] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  lassign [pin_location $pin] x y
  set buffer eco_setup_$added
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_full_name $net] -buffer_name $buffer
  place_beside $buffer $x $y
  incr added
}
puts "eco: [dict size $drivers] slow drivers on setup paths buffered"

# SRAM inputs and macro outputs
set slow_pins 0
set loaded_pins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isInputSignal] && [get_property $pin slew_max] > 0.55} {
      set buffer eco_slew_$added
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -buffer_name $buffer
      place_beside $buffer $x $y
      incr added
      incr slow_pins
    }
  }
}
# The macros' Liberty limits each output to 64 fF, and sign-off's
# extraction gave up to 0.3 fF more than the flow's on run r06, so an
# output that drives more than 60 fF gets a buffer at its pin.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]
    if {![llength $loads]} {
      continue
    }
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name [get_nets -of_objects $pin]]
    set report [sta::redirect_string_end]
    if {![regexp {Total capacitance: [\d.]+-([\d.]+)} $report -> load]} {
      error "eco: no capacitance in the report of [$net getName]"
    }
    if {$load > 0.060} {
      lassign [$iterm getAvgXY] found x y
      set buffer eco_load_$added
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $loads -buffer_name $buffer
      place_beside $buffer $x $y
      incr added
      incr loaded_pins
    }
  }
}
puts "eco: $slow_pins SRAM inputs and $loaded_pins macro outputs buffered at the pin"

# hold
# Any endpoint that the extraction puts within 0.02 ns of a hold miss gets
# a delay cell at its pin. In run r15 a scan input missed by 2.7 ps at the
# fast corner after the first round had repaired on estimates.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.02] {
  set name [get_full_name [get_property $path endpoint]]
  if {[string first / $name] >= 0} {
    dict set hold_pins $name 1
  }
}
foreach name [dict keys $hold_pins] {
  set pin [get_pins $name]
  lassign [pin_location $pin] x y
  set buffer eco_hold_$added
  mark_hold_cells {insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name $buffer}
  place_beside $buffer $x $y
  incr added
}
puts "eco: [dict size $hold_pins] hold endpoints delayed"

# shift hold
# In shift mode both clocks run in phase and the crossings between them
# are timed for hold. Only those crossings get delay cells here, since
# their other modes bound them by set_max_delay alone.
foreach {from to} {tck clk_core clk_core tck} {
  unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
  unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
set ::env(SIGNOFF_MODE) shift
read_constraints
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max 0.03] {
  if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
}
foreach name [dict keys $endpoints] {
  set pin [get_pins $name]
  lassign [pin_location $pin] x y
  set buffer eco_hold_$added
  mark_hold_cells {insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -buffer_name $buffer}
  place_beside $buffer $x $y
  incr added
}
puts "eco: [dict size $endpoints] shift-mode hold endpoints delayed"

if {!$added} {
  puts "eco: nothing to mend"
  global_route -end_incremental
  write_db $build/6_eco2.odb
  return
}
finish_eco $before 6_eco2
