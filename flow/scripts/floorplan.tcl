set input_db 1_synth.odb
source flow/scripts/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# netlist clean-up
# tie cells are split before remove_buffers, which would otherwise leave
# one tie cell driving buffers all over the die
repair_tie_fanout -separation 20 [get_lib_pins sg13g2_tielo/L_LO]
repair_tie_fanout -separation 20 [get_lib_pins sg13g2_tiehi/L_HI]
remove_buffers

# outline
# The core is sized at RTL freeze for 53% utilization at 1.6:1: the row
# count follows from the ratio, the site count from the area. The margins
# keep the core on the 0.48 um column and 0.42 um track grids.
source flow/scripts/freeze.tcl
set site_width 0.48
set row_height 3.78
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set core_target [expr {($freeze_cell_area + $macro_area) / ($target_utilization / 100.0)}]
set row_count [expr {round(sqrt($core_target / $target_aspect) / $row_height)}]
set site_count [expr {round($core_target / ($row_count * $row_height) / $site_width)}]
set core_width [expr {$site_count * $site_width}]
set core_height [expr {$row_count * $row_height}]
set margin_x [expr {31 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# macro rows
# Rows N1 and S1 lie along the north and south core edges, N2 and S2 meet
# at the centre with a 20 um gap, and the two lane channels share what is
# left. Every macro's pins (bottom edge in R0) face its lane's channel.
set coef_master [[ord::get_db] findMaster RM_IHPSG13_2P_512x32_c2_bm_bist]
set power_master [[ord::get_db] findMaster RM_IHPSG13_2P_256x16_c2_bm_bist]
set coef_width [expr {[$coef_master getWidth] / double($dbu)}]
set coef_height [expr {[$coef_master getHeight] / double($dbu)}]
set power_width [expr {[$power_master getWidth] / double($dbu)}]
set power_height [expr {[$power_master getHeight] / double($dbu)}]

set west_column 480.0
set macro_gap 20.0
set centre_gap 20.0
set channel [expr {($core_height - 4 * $coef_height - $centre_gap) / 2}]
set x0 $margin_x
set y0 $margin_y

set row_s1 $y0
set row_s2 [expr {$row_s1 + $coef_height + $channel}]
set row_n2 [expr {$row_s2 + $coef_height + $centre_gap}]
set row_n1 [expr {$row_n2 + $coef_height + $channel}]

set rows [list \
  0 {0 1 2} $row_n1 R0 \
  0 {3 4 5} $row_n2 MX \
  1 {3 4 5} $row_s2 R0 \
  1 {0 1 2} $row_s1 MX]

proc find_macro {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
    error "macro $name not found"
  }
  return $inst
}

proc snap {value} {
  return [expr {round($value * 100) / 100.0}]
}

foreach {lane macros y orientation} $rows {
  set x [expr {$x0 + $west_column}]
  foreach index $macros {
    set inst [find_macro u_lane$lane.u_coef$index.u_macro]
    place_macro -macro_name [$inst getName] -location [list [snap $x] [snap $y]] -orientation $orientation
    set x [expr {$x + $coef_width + $macro_gap}]
  }
}

# power macros
# Both stand in the west column at their lane's channel height, lane 0
# under row N1 facing down and lane 1 over row S1 facing up. They sit on
# the core's west edge: centred, they left a 30 um gap to rows N1 and S1,
# the only way from the corner pockets into the channels, and global
# routing overflowed there (run r05).
set power_x $x0
set channel_a_top $row_n1
set channel_b_bottom [expr {$row_s1 + $coef_height}]
place_macro -macro_name [[find_macro u_power0.u_ram.u_macro] getName] \
  -location [list [snap $power_x] [snap [expr {$channel_a_top - $power_height}]]] -orientation R0
place_macro -macro_name [[find_macro u_power1.u_ram.u_macro] getName] \
  -location [list [snap $power_x] [snap $channel_b_bottom]] -orientation MX

# keep-outs
# A 10 um halo around every macro, which also fills the 20 um gaps between
# neighbours, and the centre gap between rows N2 and S2 carries straps only.
set halo 10.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  create_blockage -region [list \
    [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
    [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
create_blockage -region [list $x0 [expr {$row_s2 + $coef_height}] \
  [expr {$x0 + $core_width}] $row_n2]

# The pocket beside row N1, north of lane 0's power macro, reaches lane 0's
# channel only past the macro's east end. Cells that the placer spread
# there stood more than 150 um from every other scan cell (run r05), so it
# takes none. Its counterpart in the south-west holds the TAP and the
# MBIST controller beside their pins.
create_blockage -region [list $x0 $channel_a_top [expr {$x0 + $west_column}] [expr {$y0 + $core_height}]]
check_macros

# rows
# The kit has no tap or end cells, so rows are only cut at the macros. The
# cut takes the halo with it, which leaves no row stubs in the gaps between
# neighbouring macros where the grid could not reach them.
cut_rows -halo_width_x $halo -halo_width_y $halo

# pins
# Lane 0 enters on the north half of the west edge and lane 1 on the south
# half, between the power macros and the centre, and the residuals leave
# on the east edge in the same order. The
# TAP and scan pins sit on the south edge under the west and east columns,
# since row S1 covers the rest of it.
set centre_y [expr {$die_height / 2}]
set band 40.0
proc bus_bits {name first last} {
  set ports {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend ports "$name\[$bit\]"
  }
  return $ports
}

set_io_pin_constraint -group -order -region left:[expr {$centre_y + $band}]-[expr {$channel_a_top - $power_height - 10}] \
  -pin_names [bus_bits spec_in_data 0 63]
set_io_pin_constraint -group -order -region left:[expr {$centre_y - $band}]-[expr {$centre_y + $band}] \
  -pin_names {spec_in_valid spec_in_first spec_in_config spec_in_ready clk_core rst_core_n}
set_io_pin_constraint -group -order -region left:[expr {$channel_b_bottom + $power_height + 10}]-[expr {$centre_y - $band}] \
  -pin_names [bus_bits spec_in_data 64 127]

set_io_pin_constraint -group -order -region right:[expr {$centre_y + $band}]-[expr {$die_height - 20}] \
  -pin_names [bus_bits res_out_data 0 31]
set_io_pin_constraint -group -order -region right:[expr {$centre_y - $band}]-[expr {$centre_y + $band}] \
  -pin_names {res_out_valid res_out_first res_out_ready}
set_io_pin_constraint -group -order -region right:20-[expr {$centre_y - $band}] \
  -pin_names [bus_bits res_out_data 32 63]

set west_end [expr {$x0 + $west_column}]
set east_start [expr {$x0 + $west_column + 3 * $coef_width + 2 * $macro_gap}]
set_io_pin_constraint -group -order -region bottom:20-[expr {$west_end - 20}] \
  -pin_names [concat {tck trst_n tms tdi tdo scan_en} [bus_bits scan_in 0 7] [bus_bits scan_out 0 7]]
set_io_pin_constraint -group -order -region bottom:[expr {$east_start + 20}]-[expr {$die_width - 20}] \
  -pin_names [concat [bus_bits scan_in 8 15] [bus_bits scan_out 8 15]]

place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2

# report
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "outline: %d sites by %d rows, core %.2f x %.2f um, die %.2f x %.2f um, channel %.2f um" \
  $site_count $row_count $core_width $core_height $die_width $die_height $channel]
puts [format "area: standard cells %.0f um2, macros %.0f um2, utilization %.2f%%, %.2f%% at the frozen %.0f um2" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100 * ($freeze_cell_area + $macro_area) / $core_area}] $freeze_cell_area]
report_design_area

write_db $build/2_floorplan.odb
