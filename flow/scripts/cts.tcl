set input_db $::env(PLACED_DB)
source flow/scripts/open.tcl
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# macro clock gates
# The read and write gates of every SRAM are taken off clk_core while the
# register trees are built, and get a tree of their own afterwards. The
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

# register trees
# The kit's fanout limit of 8 holds on clock nets too, so leaves take at
# most 8 sinks. Buffers stand up to 500 um apart on the trunks, since
# closer spacing only added stages to a 2.8 mm die.
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 500 -repair_clock_nets

# macro tree
# Its root buffer stands beside the clk_core pin.
set port_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {[$port_box xMax] + 20 * $dbu}]
set root_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set macro_root [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_macro_root]
set macro_net [odb::dbNet_create $block clk_core_macro]
$macro_net setSigType CLOCK
[$macro_root findITerm A] connect $clock_net
[$macro_root findITerm X] connect $macro_net
$macro_root setLocation $root_x $root_y
$macro_root setPlacementStatus PLACED
foreach gate $macro_gates {
  [$gate findITerm CLK] connect $macro_net
}
# A second run in one session fails its characterization (CTS-0065)
# unless the first run's settings are cleared.
foreach command [info commands ::cts::reset_*] {
  if {$command ne "::cts::reset_apply_ndr"} {
    $command
  }
}
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
  -sink_clustering_enable -distance_between_buffers 500 -clk_nets clk_core_macro

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro lead
# Each macro clock pin is brought to 0.4 ns ahead of the mean register
# arrival at the slow corner: buffers after the macro root first delay the
# latest macro to that time, and buffers ahead of each gate then delay the
# others. A buffer stage adds about 0.1 ns.
set macro_lead 0.4
set stage_delay 0.1

proc register_mean {} {
  lassign [::clock_arrival::measure clk_core] name pins means
  return [expr {[dict get $means slow] * 1e9}]
}

# {gate arrival} of the macro clock pins at the slow corner, each gate's
# arrival the mean of its macro's pins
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

proc place_beside {buffer inst} {
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

set target [expr {[register_mean] - $macro_lead}]
set root_stages 0
while {1} {
  set latest [tcl::mathfunc::max {*}[dict values [gate_arrivals $macro_gates]]]
  if {$latest > $target - $stage_delay / 2 || $root_stages >= 20} {
    break
  }
  incr root_stages
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_name [get_nets -of_objects [get_pins clock_macro_root/X]]] \
    -buffer_name clock_macro_delay_$root_stages
  foreach load [[[$macro_root findITerm X] getNet] getITerms] {
    if {[$load getInst] ne $macro_root} {
      place_beside [$load getInst] $macro_root
    }
  }
  estimate_parasitics -placement
}

set gate_stages 0
for {set pass 0} {$pass < 10} {incr pass} {
  set added 0
  dict for {gate arrival} [gate_arrivals $macro_gates] {
    if {$arrival < $target - $stage_delay / 2} {
      incr gate_stages
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins [$gate getName]/CLK] \
        -buffer_name clock_macro_pad_$gate_stages
      place_beside [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst] $gate
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
puts "cts: $root_stages delay stages after the macro root, $gate_stages before the macro gates"

# constraints with the tree
# The SDC is read again, so that the port budgets count from the mean
# register arrival.
set ::clock_tree_built 1
read_constraints
sta::set_analysis_type_cmd on_chip_variation
estimate_parasitics -placement

set arrivals [dict values [gate_arrivals $macro_gates]]
puts [format "cts: mean register arrival %.3f ns, macro clock pins %.3f to %.3f ns at the slow corner" \
  [register_mean] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

write_db $build/5_1_tree.odb

# timing repair
# Both corners are loaded, so hold is mended at the fast corner and setup
# at the slow one. The setup margin covers the loss seen between the tree
# and global routing.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10 -verbose

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_design_area

write_db $build/5_cts.odb
