# Setup repair can string dozens of single-fanout rebuffer cells on a side
# path and then fail on it. Such chains are removed after every setup pass.
proc remove_buffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach pin [[[$inst findITerm X] getNet] getITerms] {
      if {[$pin isInputSignal]} {
        lappend loads [$pin getInst]
      }
    }
    if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
      dict set chained [$inst getName] 1
      dict set chained [[lindex $loads 0] getName] 1
    }
  }
  puts "repair: [dict size $chained] chained rebuffer cells removed"
  # remove_buffers with no argument would strip every buffer, the clock
  # trees included
  if {[dict size $chained]} {
    remove_buffers {*}[dict keys $chained]
  }
}

# The crossings between tck and clk_core are timed for hold only in shift
# mode, where both clocks run in phase. The flow's exceptions on them are
# removed and the constraints of shift mode read for one more hold pass.
# The session stays in shift mode afterwards. The parasitics are estimated
# again unless they were read from a file.
proc repair_shift_hold {{parasitics ""}} {
  foreach {from to} {tck clk_core clk_core tck} {
    unset_path_exceptions -from [get_clocks $from] -to [get_clocks $to]
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
  }
  set ::env(SIGNOFF_MODE) shift
  read_constraints
  if {$parasitics ne ""} {
    estimate_parasitics -$parasitics
  }
  mark_hold_cells {repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose}
}

# Every cell that hold repair inserts carries the property hold_repair, so
# that the hold share check counts it whatever its name. A later resize
# keeps the property, and write_db stores it.
proc mark_hold_cells {command} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  uplevel 1 $command
  set marked 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]] && [odb::dbBoolProperty_find $inst hold_repair] eq "NULL"} {
      odb::dbBoolProperty_create $inst hold_repair 1
      incr marked
    }
  }
  puts "repair: $marked hold cells marked"
}

# Useful skew. A leaf of the clk_core tree whose registers miss setup at
# their data inputs, while the paths they launch have slack to spare, gets
# its clock delayed by half the difference at most, in stages of
# sg13g2_buf_2 (about 0.1 ns each at the slow corner) ahead of its leaf
# buffer. No register is moved past 0.35 ns after the mean arrival, since
# sign-off holds port registers, and in shift mode every scan register,
# within 0.5 ns of it, and extraction moved leaves by up to 0.1 ns against
# the estimate. Hold is repaired afterwards.
proc useful_skew {} {
  set stage_delay 0.1
  set latest 0.35
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [get_full_name $pin] [expr {[dict get $corners slow] * 1e9}]
  }
  set leaves 0
  set stages 0
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"
        || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set arriving 1e9
    set leaving 1e9
    set room 1e9
    set registers 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      if {[[$pin getMTerm] getName] ne "CLK" || [$inst findITerm D] eq "NULL" || [$inst findITerm Q] eq "NULL"} {
        set registers 0
        break
      }
      set clock_pin [get_pins [$inst getName]/CLK]
      if {![dict exists $arrival [get_full_name $clock_pin]]} {
        set registers 0
        break
      }
      set room [expr {min($room, $mean + $latest - [dict get $arrival [get_full_name $clock_pin]])}]
      set arriving [expr {min($arriving, [get_property [get_pins [$inst getName]/D] slack_max])}]
      set leaving [expr {min($leaving, [get_property [get_pins [$inst getName]/Q] slack_max])}]
      incr registers
    }
    if {!$registers || $arriving >= 0 || $leaving <= $arriving} {
      continue
    }
    set delay [expr {min(-$arriving, ($leaving - $arriving) / 2, $room)}]
    set count [expr {int($delay / $stage_delay)}]
    set buffer [$driver getInst]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$buffer getName]/A] \
        -buffer_name clock_skew_$::skew_stages
      incr ::skew_stages
      set added [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
      $added setLocation {*}[$buffer getLocation]
      $added setPlacementStatus PLACED
    }
    if {$count} {
      incr leaves
      incr stages $count
    }
  }
  puts "repair: $stages useful-skew stages on $leaves clock leaves"
}
set skew_stages 0
