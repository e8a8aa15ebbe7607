set ::clock_tree_built 1
set input_db 7_start.odb
source flow/scripts/open.tcl
source flow/scripts/parasitics.tcl
source flow/scripts/eco_freeze_route.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reports $build/reports
set release $::env(RELEASE_BUILD)
file mkdir $reports $build/scan

set ::routes_after_extraction 1
read_extracted $build/7_start.odb $build/7_start.spef {slow 1.12 fast 0.88}
puts "eco: start, slow and fast corners"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# new registers
# Their instance and output names are taken from the patched copy's
# synthesis, so that equivalence pairs them with its registers.
proc netlist_registers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set registers {}
  foreach {-> name body} [regexp -all -inline {\n\s*sg13g2_\w*df\w*\s+(\S+)\s*\(([^;]*)\);} $text] {
    regexp {\.Q\(\s*(\S+)\s*\)} $body -> q
    dict set registers [string map {\\ {}} $name] [string map {\\ {}} $q]
  }
  return $registers
}

# Registers are compared without the cell type that synthesis appends to
# the name, since the two syntheses may map one register with and without
# an enable.
proc register_base {name} {
  return [regsub {\$[A-Z0-9_]+$} $name {}]
}
set patched [netlist_registers $build/1_2_yosys.v]
set original [netlist_registers $release/1_2_yosys.v]
set original_base {}
dict for {name q} $original {
  dict set original_base [register_base $name] 1
}
set patched_base {}
dict for {name q} $patched {
  dict set patched_base [register_base $name] 1
}
set missing {}
dict for {base ->} $original_base {
  if {![dict exists $patched_base $base]} {
    lappend missing $base
  }
}
if {[llength $missing]} {
  error "eco: registers of release 1.0 missing from the patched synthesis: $missing"
}
set register_name {}
set register_q {}
dict for {name q} $patched {
  if {[dict exists $original_base [register_base $name]]} {
    continue
  }
  if {![regexp {^(u_aligner|u_sequencer)\.} $name -> unit]} {
    error "eco: new register $name is outside the planned units"
  }
  if {[dict exists $register_name $unit]} {
    error "eco: two new registers in $unit"
  }
  dict set register_name $unit $name
  dict set register_q $unit $q
}
if {[dict size $register_name] != 2} {
  error "eco: the patched synthesis adds [dict size $register_name] registers, the plan two"
}
dict for {unit name} $register_name {
  puts "eco: new register $name, output [dict get $register_q $unit]"
}

# The database escapes the brackets of bus bits in instance names, and the
# chain trace and the netlists do not.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc net_center {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [center [$pin getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# fan-out room
# A net with the same value as the given one and fewer than 8 loads,
# nearest to a place: the net itself, or another net of its buffer tree.
# With a pin name, only nets that reach that pin of a register count, so
# that a clock goes on a leaf and a reset on the reset tree.
proc with_room {net near {sink ""}} {
  set root $net
  for {set step 0} {$step < 64} {incr step} {
    if {[llength [$root getBTerms]]} {
      break
    }
    set driver [[driver_of $root] getInst]
    if {![is_buffer $driver]} {
      break
    }
    set root [pin_net $driver A]
  }
  set queue [list $root]
  set seen [dict create [$root getName] 1]
  set best ""
  while {[llength $queue]} {
    set candidate [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set fits [expr {[loads $candidate] < 8}]
    set reaches [expr {$sink eq ""}]
    foreach pin [$candidate getITerms] {
      set inst [$pin getInst]
      if {$sink ne "" && [[$pin getMTerm] getName] eq $sink && [is_register $inst]} {
        set reaches 1
      }
      if {[$pin isInputSignal] && [is_buffer $inst]} {
        # the tree's dummy loads are buffers with no output net
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend queue $next
        }
      }
    }
    if {$fits && $reaches} {
      set cost [distance [net_center $candidate] $near]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $candidate]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no net of [$net getName]'s tree has room for another load"
  }
  return [lindex $best 1]
}

# the mux in front of a register's D pin that holds its Q on one input
proc hold_mux {register} {
  set q [pin_net $register Q]
  set mux [[driver_of [pin_net $register D]] getInst]
  if {![string match sg13g2_mux2_* [[$mux getMaster] getName]]} {
    error "eco: [$register getName] is not fed by a mux"
  }
  foreach {hold load} {A0 A1 A1 A0} {
    if {[pin_net $mux $hold] eq $q} {
      return [dict create select [pin_net $mux S] hold $hold load $load]
    }
  }
  error "eco: the mux of [$register getName] does not hold its output"
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "eco: net $name exists already"
  }
  return [odb::dbNet_create $block $name]
}

proc new_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco: cell $name exists already"
  }
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# a scan register of the release's cell beside a reference register, on
# nets of its clock, reset and scan enable trees with room
proc new_register {name q_name reference} {
  set inst [new_cell sg13g2_sdfrbpq_1 $name $reference]
  set here [center $reference]
  foreach pin {CLK RESET_B SCE} {
    connect $inst $pin [with_room [pin_net $reference $pin] $here $pin]
  }
  set clock [pin_net $inst CLK]
  while {![llength [$clock getBTerms]] && [is_buffer [[driver_of $clock] getInst]]} {
    set clock [pin_net [[driver_of $clock] getInst] A]
  }
  if {[lsearch -exact [lmap term [$clock getBTerms] {$term getName}] clk_core] < 0} {
    error "eco: the clock of $name does not come from clk_core through buffers alone"
  }
  connect $inst Q [new_net $q_name]
  return $inst
}

# hold mux of a new register, built as the reference register's, with the
# new register's output on the hold input
proc new_hold_mux {register reference load_net} {
  set pattern [hold_mux $reference]
  set here [center $reference]
  set mux [new_cell sg13g2_mux2_1 eco_freeze_mux_[llength $::new_cells] $register]
  connect $mux [dict get $pattern hold] [pin_net $register Q]
  connect $mux [dict get $pattern load] $load_net
  connect $mux S [with_room [dict get $pattern select] $here]
  set d [new_net eco_freeze_d_[llength $::new_cells]]
  connect $mux X $d
  connect $register D $d
}

# registers in the fan-out cone of an input pin
proc cone_registers {pin} {
  set found {}
  set queue [list $pin]
  set seen {}
  while {[llength $queue]} {
    set pin [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set inst [$pin getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} {
      dict set found [$inst getName] 1
      continue
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach next [[$out getNet] getITerms] {
        set key [[$next getInst] getName]/[[$next getMTerm] getName]
        if {[$next isInputSignal] && ![dict exists $seen $key]} {
          dict set seen $key 1
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

# Fill comes back at the finish stage.
remove_fillers
set ::new_cells {}
set before [cell_locations]
global_route -start_incremental

# shadow freeze
# It loads bit 10 of a configuration packet with the select of the
# shadow bypass register's mux. The bit is taken after the port's buffer
# and hold delay cells.
set shadow_bypass [find_inst {u_aligner.shadow_bypass$_DFFE_PN0P_}]
set data_net [[$block findBTerm {spec_in_data[10]}] getNet]
for {set step 0} {$step < 8} {incr step} {
  set cells [lmap pin [$data_net getITerms] {$pin getInst}]
  if {[llength $cells] != 1} {
    break
  }
  set master [[[lindex $cells 0] getMaster] getName]
  if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
    break
  }
  set data_net [pin_net [lindex $cells 0] X]
}
if {[llength [$data_net getBTerms]]} {
  error "eco: spec_in_data\[10\] has no input buffer"
}
set shadow [new_register [dict get $register_name u_aligner] [dict get $register_q u_aligner] $shadow_bypass]
new_hold_mux $shadow $shadow_bypass [with_room $data_net [center $shadow_bypass]]
set shadow_net [pin_net $shadow Q]

# active freeze, loaded at a chirp start as the active bypass is
set active_bypass [find_inst {u_sequencer.active_bypass_q$_DFF_PN0_}]
set active [new_register [dict get $register_name u_sequencer] [dict get $register_q u_sequencer] $active_bypass]
new_hold_mux $active $active_bypass $shadow_net
set active_net [pin_net $active Q]

# flags
# The active bypass reaches the 13 flag registers through one gate input,
# which takes the active bypass or freeze instead, so that a frozen chirp
# sets no flag.
set flags {}
foreach inst [$block getInsts] {
  if {[regexp {^u_sequencer\.(angle_flags_q\[\d+\]|p_flag_q)\$} [plain [$inst getName]]]} {
    lappend flags [$inst getName]
  }
}
if {[llength $flags] != 13} {
  error "eco: [llength $flags] flag registers, expected 13"
}
set bypass_net [pin_net $active_bypass Q]
set flag_pins {}
foreach pin [$bypass_net getITerms] {
  if {![$pin isInputSignal] || [is_register [$pin getInst]]} {
    continue
  }
  set reached [lsort [cone_registers $pin]]
  if {$reached eq [lsort $flags]} {
    lappend flag_pins $pin
  }
}
if {[llength $flag_pins] != 1} {
  error "eco: [llength $flag_pins] inputs on the active bypass reach exactly the flag registers, expected one"
}
set flag_pin [lindex $flag_pins 0]
set flag_gate [$flag_pin getInst]
set either [new_cell sg13g2_or2_1 eco_freeze_flag_enable $flag_gate]
connect $either A $bypass_net
connect $either B $active_net
set either_net [new_net eco_freeze_bypass_or_freeze]
connect $either X $either_net
connect $flag_gate [[$flag_pin getMTerm] getName] $either_net
puts "eco: flags gated at [$flag_gate getName]/[[$flag_pin getMTerm] getName]"

# update pipelines
# The four update[1] registers of the lanes and power units drop a
# frozen beat.
set updates {}
foreach unit {u_lane0 u_lane1 u_power0 u_power1} {
  set register [find_inst "$unit.update\[1\]\$_DFF_PN0_"]
  dict lappend updates [[pin_net $register D] getName] $register
}
dict for {name registers} $updates {
  set old [$block findNet $name]
  set gate [new_cell sg13g2_nor2b_1 eco_freeze_update_[llength $::new_cells] [[driver_of $old] getInst]]
  connect $gate A $active_net
  connect $gate B_N $old
  set d [new_net eco_freeze_update_d_[llength $::new_cells]]
  connect $gate Y $d
  foreach register $registers {
    connect $register D $d
  }
}
puts "eco: [dict size $updates] update\[1\] D nets gated"

# scan
# Each new register goes into the cheapest link between two clk_core flops
# of a chain, at most one register a chain, so the chains stay within two
# cells of each other and need no lockup latch.
set traced {}
set chain -1
set handle [open $release/scan/scan_traced.tsv]
foreach line [split [string trimright [read $handle] \n] \n] {
  set row [split $line \t]
  if {[lindex $row 0] eq "chain"} {
    set chain [lindex $row 1]
  }
  lappend traced [list $chain $row]
}
close $handle

set max_hop 140.0
set taken {}
set insert_after {}
foreach unit {u_aligner u_sequencer} {
  set register [find_inst [dict get $register_name $unit]]
  set here [center $register]
  set best ""
  for {set i 1} {$i < [llength $traced] - 1} {incr i} {
    lassign [lindex $traced $i] chain row
    lassign [lindex $traced [expr {$i + 1}]] next_chain next_row
    if {$next_chain != $chain || $chain in $taken} {
      continue
    }
    if {[lindex $row 3] ne "flop" || [lindex $next_row 3] ne "flop"} {
      continue
    }
    if {[lrange $row 4 5] ne {clk_core rise} || [lrange $next_row 4 5] ne {clk_core rise}
        || [lindex $row 8] ne "-" || [lindex $next_row 8] ne "-"} {
      continue
    }
    set launch [find_inst [lindex $row 0]]
    set capture [find_inst [lindex $next_row 0]]
    set in [distance [center $launch] $here]
    set out [distance $here [center $capture]]
    if {$in > $max_hop || $out > $max_hop} {
      continue
    }
    set cost [expr {$in + $out - [distance [center $launch] [center $capture]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $chain $launch $capture]
    }
  }
  if {$best eq ""} {
    error "eco: no chain link within $max_hop um of [$register getName]"
  }
  lassign $best cost chain launch capture
  lappend taken $chain
  connect $register SCD [pin_net $capture SCD]
  connect $capture SCD [pin_net $register Q]
  dict set insert_after [plain [$launch getName]] [list $chain [$register getName] [dict get $register_q $unit]]
  puts [format "eco: %s into chain %d after %s, %.1f um longer" [$register getName] $chain [$launch getName] $cost]
}

global_connect
route_added $before 7_freeze

# chain description
# The release's trace with the new registers inserted, and every cell at
# its place in this database.
set rows {}
foreach entry $traced {
  lassign $entry chain row
  if {[lindex $row 0] eq "chain"} {
    lappend rows $row
    continue
  }
  lassign [center [find_inst [lindex $row 0]]] x y
  lappend rows [lreplace $row 6 7 [format %.2f $x] [format %.2f $y]]
  if {[dict exists $insert_after [lindex $row 0]]} {
    lassign [dict get $insert_after [lindex $row 0]] chain name q
    set inst [find_inst $name]
    lassign [center $inst] x y
    lappend rows [list $name $q sg13g2_sdfrbpq_1 flop clk_core rise [format %.2f $x] [format %.2f $y] - [[pin_net $inst RESET_B] getName]]
  }
}
set handle [open $build/scan/scan_traced.tsv w]
foreach row $rows {
  puts $handle [join $row \t]
}
close $handle
file copy -force $release/scan/scan_excluded.tsv $build/scan/scan_excluded.tsv
file mkdir $build/handoff
exec python3 flow/scripts/scan_chains.py describe --traced $build/scan/scan_traced.tsv \
  --excluded $build/scan/scan_excluded.tsv --out $build/handoff/chains.json >@ stdout 2>@ stderr
