set input_db 4_place.odb
source flow/scripts/open.tcl

set work_dir $build/scan
set description $build/handoff/chains.json
set chain_count 16
set max_hop 150.0
file mkdir $work_dir [file dirname $description]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cells before the edits, by name, because odb hands a freed handle to the
# next new object
array set placed_before {}
foreach inst [$block getInsts] {
  set placed_before([$inst getName]) 1
}

# registers kept out of the chains
# Shifting the TAP state, instruction or mode registers, or the clk_core
# copies of the mode, would leave scan mode. The reset synchronizer stages are
# held in reset while scan mode is set, so they cannot shift either.
set excluded_patterns {
  {u_tap[./]state_q}
  {u_tap[./]instruction_shift_q}
  {u_tap[./]instruction_q}
  {u_tap[./]mode_scan}
  {u_tap[./]mode_bist}
  {^mode_scan$}
  {^mode_bist$}
  {u_sync_scan[./]}
  {u_sync_bist[./]}
  {^scan_core$}
  {^bist_core$}
  {u_reset_core[./]stage[12]_q}
  {u_reset_handshake[./]stage[12]_q}
}
set required_patterns {
  {u_tap[./]state_q}
  {u_tap[./]instruction_shift_q}
  {u_tap[./]instruction_q}
  {u_tap[./]mode_scan|^mode_scan$}
  {u_tap[./]mode_bist|^mode_bist$}
  {u_sync_scan[./](stage2_)?q|^scan_core$}
  {u_sync_bist[./](stage2_)?q|^bist_core$}
  {u_sync_scan[./]stage1_q}
  {u_sync_bist[./]stage1_q}
  {u_reset_core[./]stage[12]_q}
  {u_reset_handshake[./]stage[12]_q}
}

proc plain {name} {
  return [regsub -all {\\} $name {}]
}

proc register_name {inst} {
  foreach pin {Q Q_N} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [plain [[$iterm getNet] getName]]
    }
  }
  return [plain [$inst getName]]
}

proc matches {patterns names} {
  foreach pattern $patterns {
    foreach name $names {
      if {[regexp -- $pattern $name]} {
        return 1
      }
    }
  }
  return 0
}

proc center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# clock port and polarity behind a clock pin, through buffers, inverters and clock gates
proc clock_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GATE_N]
  }
  set net [$pin getNet]
  set inverted 0
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] of [$inst getName] has no driver"
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* - sg13g2_dlygate* { set pin A }
      sg13g2_inv_* { set pin A ; set inverted [expr {!$inverted}] }
      sg13g2_slgcp_* - sg13g2_lgcp_* { set pin CLK }
      default { error "scan_stitch: clock of [$inst getName] passes through $master [$source getName]" }
    }
    set net [[$source findITerm $pin] getNet]
  }
  error "scan_stitch: clock of [$inst getName] not traced"
}

proc is_register {inst} {
  return [string match sg13g2_*df* [[$inst getMaster] getName]]
}

# synchronizer stages: named first stages, and every register whose D comes
# straight from a register of another clock; the second stage is the register
# that the first one drives
proc find_synchronizers {insts} {
  global sync_label
  foreach inst $insts {
    set name [plain [$inst getName]]
    set group ""
    foreach candidate [list $name [register_name $inst]] {
      if {[regexp {^(.*u_(sync|reset)_[a-z_]+)[./]stage1_q(\$\w+)?$} $candidate -> group]} {
        break
      }
    }
    if {$group eq ""} {
      set d [[$inst findITerm D] getNet]
      if {$d eq "NULL"} {
        continue
      }
      set driver [driver_of $d]
      if {$driver eq "NULL" || ![is_register [$driver getInst]]} {
        continue
      }
      if {[lindex [clock_of [$driver getInst]] 0] eq [lindex [clock_of $inst] 0]} {
        continue
      }
      set group $name
    }
    set sync_label([$inst getName]) "$group:1"
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
      continue
    }
    foreach iterm [$q getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [is_register [$iterm getInst]]} {
        set sync_label([[$iterm getInst] getName]) "$group:2"
      }
    }
  }
}

proc synchronizer_of {inst} {
  global sync_label
  if {[info exists sync_label([$inst getName])]} {
    return [split $sync_label([$inst getName]) :]
  }
  return {- 0}
}

# input port behind a net, through buffers, so that an enable tree that
# placement has already buffered is kept
proc source_port {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# reset port of a register, else the name of its reset net
proc reset_name {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "-"
  }
  set port [source_port [$iterm getNet]]
  if {$port ne ""} {
    return $port
  }
  return [plain [[$iterm getNet] getName]]
}

# Registers that synthesis built with an inverted output (reset to one) lose
# their names, so the TAP's own registers are also found by their reset:
# every register on trst_n except the one that drives tdo, and the reset
# synchronizer stages on their clear.
proc tap_held {inst} {
  global block
  set reset [reset_name $inst]
  if {[regexp {u_reset_(core|handshake)[./]clear_n$} $reset]} {
    return 1
  }
  if {$reset ne "trst_n"} {
    return 0
  }
  set q [[$inst findITerm Q] getNet]
  return [expr {$q eq "NULL" || [llength [$q getBTerms]] == 0}]
}

# scan cells
set chain_cells {}
set left_out {}
set unscanned {}
array set cell_clock {}
array set cell_edge {}
set pattern_hits [lrepeat [llength $required_patterns] 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_*df* $master]} {
    continue
  }
  set names [list [plain [$inst getName]] [register_name $inst]]
  set i 0
  foreach pattern $required_patterns {
    if {[matches [list $pattern] $names]} {
      lset pattern_hits $i [expr {[lindex $pattern_hits $i] + 1}]
    }
    incr i
  }
  if {![string match sg13g2_sdf* $master]} {
    lappend unscanned $inst
    continue
  }
  if {[matches $excluded_patterns $names] || [tap_held $inst]} {
    lappend left_out $inst
    continue
  }
  lassign [clock_of $inst] clock edge
  set cell_clock([$inst getName]) $clock
  set cell_edge([$inst getName]) $edge
  lappend chain_cells $inst
}
set i 0
foreach pattern $required_patterns {
  if {[lindex $pattern_hits $i] == 0} {
    error "scan_stitch: no register matches $pattern"
  }
  incr i
}
puts "scan_stitch: [llength $chain_cells] scan cells in chains, [llength $left_out] scan cells and [llength $unscanned] plain registers left out"
array set sync_label {}
find_synchronizers $chain_cells

# hop repair
# The requirements allow at most 150 um between consecutive cells of a
# chain, so a chain cell with no other chain cell within that distance
# would force a longer hop whatever the order. Such a cell is moved
# toward its nearest chain cell until that lies 20 um inside the limit,
# and legalized there with every other cell locked. The stage stops if a
# moved cell still has no chain cell within the limit.
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc isolated_cells {cells max_hop} {
  array set bucket {}
  array set where {}
  foreach inst $cells {
    set point [center $inst]
    set where($inst) $point
    lappend bucket([expr {int([lindex $point 0] / $max_hop)}],[expr {int([lindex $point 1] / $max_hop)}]) $inst
  }
  set isolated {}
  foreach inst $cells {
    set point $where($inst)
    set column [expr {int([lindex $point 0] / $max_hop)}]
    set row [expr {int([lindex $point 1] / $max_hop)}]
    set near 0
    for {set i [expr {$column - 1}]} {$i <= $column + 1 && !$near} {incr i} {
      for {set j [expr {$row - 1}]} {$j <= $row + 1 && !$near} {incr j} {
        if {![info exists bucket($i,$j)]} {
          continue
        }
        foreach other $bucket($i,$j) {
          if {$other ne $inst && [manhattan $point $where($other)] <= $max_hop} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} {
      set best {}
      set best_distance 1e30
      foreach other $cells {
        if {$other ne $inst && [manhattan $point $where($other)] < $best_distance} {
          set best $other
          set best_distance [manhattan $point $where($other)]
        }
      }
      lappend isolated [list $inst $best $best_distance]
    }
  }
  return $isolated
}
set isolated [isolated_cells $chain_cells $max_hop]
if {[llength $isolated]} {
  set moved {}
  foreach entry $isolated {
    lassign $entry inst other distance
    lassign [center $inst] x y
    lassign [center $other] x2 y2
    set scale [expr {($max_hop - 20.0) / $distance}]
    set dx [expr {round(($x2 + ($x - $x2) * $scale - $x) * $dbu)}]
    set dy [expr {round(($y2 + ($y - $y2) * $scale - $y) * $dbu)}]
    lassign [$inst getLocation] ox oy
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$ox + $dx}] [expr {$oy + $dy}]
    lappend moved $inst
    puts [format "scan_stitch: %s has no chain cell within %g um, the nearest %s at %.1f um; moved by %.1f, %.1f um" \
      [$inst getName] $max_hop [$other getName] $distance [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set still [isolated_cells $chain_cells $max_hop]
  if {[llength $still]} {
    foreach entry $still {
      puts [format "scan_stitch: FAIL, %s still has no chain cell within %g um after the move (%.1f um)" \
        [[lindex $entry 0] getName] $max_hop [lindex $entry 2]]
    }
    exit 1
  }
  foreach inst $moved {
    lassign [center $inst] x y
    puts [format "scan_stitch: %s legalized at %.2f, %.2f um" [$inst getName] $x $y]
  }
}

set handle [open $work_dir/scan_cells.tsv w]
foreach inst $chain_cells {
  set name [$inst getName]
  lassign [center $inst] x y
  set register [register_name $inst]
  lassign [synchronizer_of $inst] group stage
  puts $handle [join [list $name $register $x $y $cell_clock($name) $cell_edge($name) $group $stage] "\t"]
}
close $handle

set handle [open $work_dir/scan_ports.tsv w]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[[0-9]+\]$} [$bterm getName]]} {
    set box [$bterm getBBox]
    puts $handle [join [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] "\t"]
  }
}
close $handle

# chain order
exec python3 flow/scripts/scan_chains.py order --cells $work_dir/scan_cells.tsv --ports $work_dir/scan_ports.tsv \
  --chains $chain_count --max-hop $max_hop --out $work_dir/scan_order.tsv >@ stdout 2>@ stderr
array set chain_members {}
set handle [open $work_dir/scan_order.tsv r]
while {[gets $handle line] >= 0} {
  lassign [split $line "\t"] chain position name
  lappend chain_members($chain) $name
}
close $handle

# netlist edits
set tie_low [$db findMaster sg13g2_tielo]
set tie_high [$db findMaster sg13g2_tiehi]
set latch_master [$db findMaster sg13g2_dllrq_1]
set buffer_master [$db findMaster sg13g2_buf_2]
set new_cells {}

proc remove_dead_driver {net} {
  # a tie or buffer left with no load goes, and so does its net
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} {
      return
    }
    set upstream "NULL"
    if {[string match sg13g2_buf_* $master]} {
      set upstream [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    remove_dead_driver $upstream
  }
  odb::dbNet_destroy $net
}

proc attach_pin {iterm net} {
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $iterm disconnect
    remove_dead_driver $old
  }
  $iterm connect $net
}

proc new_cell {master name near {other ""}} {
  global block new_cells
  set inst [odb::dbInst_create $block $master $name]
  lassign [$near getLocation] x y
  if {$other ne ""} {
    lassign [$other getLocation] x2 y2
    set x [expr {($x + $x2) / 2}]
    set y [expr {($y + $y2) / 2}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  return $inst
}

# lower left corner of a port's first pin shape, where its buffer goes
proc port_location {bterm} {
  foreach pin [$bterm getBPins] {
    set box [lindex [$pin getBoxes] 0]
    return [list [$box xMin] [$box yMin]]
  }
  error "scan_stitch: port [$bterm getName] has no pin shape"
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[plain [$inst getName]]_scan_${pin}"]
    $iterm connect $net
  }
  return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]


# ports: scan_out loses the constant that the RTL drives
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_dead_driver $old
  }
  set net [$block findNet "scan_out\[$chain\]"]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    $net rename "scan_out_${chain}_constant"
    set net "NULL"
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out\[$chain\]"]
  }
  $bterm connect $net
}

set latch_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$bterm getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $previous_net
  }
  # each scan_in gets a buffer at its pin, as the flow gives every input
  # port, so that no scan cell hangs on the port itself
  set port_buffer [new_cell $buffer_master "scan_in_buffer_$chain" [$block findInst [lindex $chain_members($chain) 0]]]
  lassign [port_location $bterm] x y
  $port_buffer setLocation $x $y
  [$port_buffer findITerm A] connect $previous_net
  set previous_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$port_buffer findITerm X] connect $previous_net
  set previous ""
  foreach name $chain_members($chain) {
    set inst [$block findInst $name]
    if {$previous ne ""} {
      set launch [$previous getName]
      if {$cell_clock($launch) ne $cell_clock($name) && $cell_edge($launch) eq "rise" && $cell_edge($name) eq "rise"} {
        # lockup latch, open while the launching clock is low
        set latch [new_cell $latch_master "scan_lockup_${chain}_$latch_count" $previous $inst]
        set tie [new_cell $tie_high "scan_lockup_${chain}_${latch_count}_tie" $previous $inst]
        set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_${latch_count}_reset_n"]
        [$tie findITerm L_HI] connect $tie_net
        [$latch findITerm RESET_B] connect $tie_net
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${latch_count}_q"]
        [$latch findITerm Q] connect $previous_net
        incr latch_count
      }
    }
    attach_pin [$inst findITerm SCD] $previous_net
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
      attach_pin [$inst findITerm SCE] $scan_enable
    }
    set previous_net [output_net $inst Q]
    set previous $inst
  }

  # each scan_out gets a buffer, as the flow gives every output port
  set buffer [new_cell $buffer_master "scan_out_buffer_$chain" $previous]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect [$block findNet "scan_out\[$chain\]"]
}

# scan cells outside the chains hold their scan enable low
foreach inst $left_out {
  set tie [new_cell $tie_low "[plain [$inst getName]]_scan_tie" $inst]
  set net [odb::dbNet_create $block "[plain [$inst getName]]_scan_low"]
  [$tie findITerm L_LO] connect $net
  attach_pin [$inst findITerm SCE] $net
  attach_pin [$inst findITerm SCD] $net
}
puts "scan_stitch: $latch_count lockup latches, [llength $new_cells] cells added"

# long scan nets, such as those from scan_in ports, get buffers
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# legalize only the new cells
set locked {}
foreach inst [$block getInsts] {
  if {[info exists placed_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supplies

# chain description, traced back from the netlist
# The scan path is followed through buffers to the next SCD pin, lockup
# latch or scan_out port.
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
        lappend found $inst
      } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL" && [lsearch -exact $seen $next] < 0} {
          lappend seen $next
          lappend queue $next
        }
      }
    }
  }
  return $found
}

set handle [open $work_dir/scan_traced.tsv w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  puts $handle [join [list chain $chain "scan_in\[$chain\]" "scan_out\[$chain\]"] "\t"]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end [$block findBTerm "scan_out\[$chain\]"]
  for {set step 0} {1} {incr step} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      error "scan_stitch: chain $chain branches or stops at net [$net getName]"
    }
    set inst [lindex $next 0]
    if {$inst eq $end} {
      break
    }
    if {$step > 100000} {
      error "scan_stitch: chain $chain does not reach its scan_out"
    }
    set master [[$inst getMaster] getName]
    lassign [center $inst] x y
    set name [plain [$inst getName]]
    lassign [clock_of $inst] clock edge
    if {[string match sg13g2_sdf* $master]} {
      lassign [synchronizer_of $inst] group stage
      set synchronizer [expr {$group eq "-" ? "-" : "$group:$stage"}]
      puts $handle [join [list $name [register_name $inst] $master flop $clock $edge $x $y $synchronizer [reset_name $inst]] "\t"]
    } else {
      puts $handle [join [list $name - $master lockup $clock [expr {$edge eq "rise" ? "low" : "high"}] $x $y - [reset_name $inst]] "\t"]
    }
    set net [[$inst findITerm Q] getNet]
  }
}
close $handle

set handle [open $work_dir/scan_excluded.tsv w]
foreach inst [concat $left_out $unscanned] {
  puts $handle [join [list [plain [$inst getName]] [register_name $inst] [[$inst getMaster] getName] [reset_name $inst]] "\t"]
}
close $handle

exec python3 flow/scripts/scan_chains.py describe --traced $work_dir/scan_traced.tsv --excluded $work_dir/scan_excluded.tsv \
  --out $description --max-hop $max_hop >@ stdout 2>@ stderr

write_db $build/4_stitch.odb
write_verilog $build/4_stitch.v
