set ::clock_tree_built 1
set input_db $::env(ROUTED_DB)
source flow/scripts/open.tcl

set block [ord::get_db_block]
set design [$block getName]

# decap and fill
# The placement blockages would keep the filler out of the rows under them
# too (the centre strip and the north-west pocket), so they are taken off
# here. They only bar logic from those rows, and no logic is placed after
# this stage. Each free gap takes the widest cells that fit, so every gap
# of four sites or more holds decap cells (sg13g2_decap_8 is seven sites
# wide) and only gaps and remainders of one to three sites take plain fill.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
check_supplies

# free row area by master
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set spacer_count {}
set spacer_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    dict incr spacer_count [$master getName]
    dict set spacer_area [$master getName] [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}
set free_area 0.0
set decap_area 0.0
file mkdir $build/reports
set report [open $build/reports/6_fill.rpt w]
foreach name [lsort [dict keys $spacer_count]] {
  set area [expr {[dict get $spacer_count $name] * [dict get $spacer_area $name]}]
  set free_area [expr {$free_area + $area}]
  if {[string match *decap* $name]} {
    set decap_area [expr {$decap_area + $area}]
  }
  puts $report [format "%-16s %7d cells %12.1f um2" $name [dict get $spacer_count $name] $area]
}
puts $report [format "decap share of the free row area: %.1f%% (%.1f of %.1f um2)" \
  [expr {100 * $decap_area / $free_area}] $decap_area $free_area]
source flow/scripts/empty_sites.tcl
set empty_sites [report_empty_sites $block $report]
close $report
puts [exec cat $build/reports/6_fill.rpt]
if {$empty_sites != 0} {
  error "finish: row sites left empty, see $build/reports/6_fill.rpt"
}

# final database and views
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# stream
# The layout reader finds the LEF files relative to the DEF's folder, so the
# technology file is written with paths from there. With absolute or
# wrongly based paths the vias are lost with only a warning.
set lyt_in [open $platform/sg13g2.lyt]
set lyt [read $lyt_in]
close $lyt_in
set def_folder [file normalize $build]
set lefs {}
foreach lef [concat $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $::env(ADDITIONAL_LEFS)] {
  set parts [file split [file normalize $lef]]
  set base [file split $def_folder]
  set common 0
  while {$common < [llength $base] && [lindex $parts $common] eq [lindex $base $common]} {
    incr common
  }
  set relative [concat [lrepeat [expr {[llength $base] - $common}] ..] [lrange $parts $common end]]
  append lefs "<lef-files>[file join {*}$relative]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $lyt $lefs lyt
regsub {<map-file>.*?</map-file>|<map-file\s*/>} $lyt "<map-file>$platform/sg13g2.map</map-file>" lyt
file mkdir $build/objects
set lyt_file $build/objects/$design.lyt
set lyt_out [open $lyt_file w]
puts -nonewline $lyt_out $lyt
close $lyt_out

set gds_files [concat $platform/gds/sg13g2_stdcell.gds $::env(ADDITIONAL_GDS)]
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def -rd in_files=$gds_files \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$lyt_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
puts "finish: wrote $build/6_final.gds"
