set ::clock_tree_built 1
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
file mkdir $build/objects

# one corner a session
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/[dict get $cell_libs $corner].lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
read_db $build/6_final.odb
set design [[ord::get_db_block] getName]
set view $::env(VIEW_NAME)

# parasitics
source flow/scripts/parasitics.tcl
read_extracted $build/6_final.odb $build/6_final.spef [list {} [dict get {slow 1.12 typ 1 fast 0.88} $corner]]
file delete $build/6_final_only.spef

# constraints as signed off, driving cells included
read_sdc $::env(SDC_FILE)
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

# worst slack and the three worst paths of each check
set part $build/objects/${view}_timing_${mode}_$corner.rpt
set out [open $part w]
puts $out [format "%-6s %10.3f %10.3f" $corner \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $out
sta::set_report_path_digits 3
foreach {min_max check} {max setup min hold} {
  set out [open $part a]
  puts $out "\n$corner corner, $mode mode: three worst $check paths\n"
  close $out
  set path_ends [find_timing_paths -path_delay $min_max -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  sta::redirect_file_append_begin $part
  sta::report_path_ends [lrange $path_ends 0 2]
  sta::redirect_file_end
}
# paths from scan_en: shift mode leaves it free and times it into every
# scan multiplexer and clock-gate test enable against its 10.0 ns budget
# (Keitele-TLC integration notes, Port budgets); func, capture, bist and
# jtag hold it low by case analysis, so they list no endpoint
foreach {min_max check} {max setup min hold} {
  set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay $min_max \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set out [open $part a]
  puts $out "\n$corner corner, $mode mode: paths from scan_en, $check, [llength $path_ends] endpoints\n"
  # endpoints by clock and cell pin, with the worst slack of each
  set kinds {}
  foreach end $path_ends {
    set pin [get_full_name [get_property $end endpoint]]
    set cell [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    set kind "[get_name [get_property $end endpoint_clock]] [regsub {_\d+$} $cell {}]/[lindex [split $pin /] end]"
    if {![dict exists $kinds $kind]} {
      dict set kinds $kind [list 0 [get_property $end slack] $pin]
    }
    dict set kinds $kind [lreplace [dict get $kinds $kind] 0 0 [expr {[lindex [dict get $kinds $kind] 0] + 1}]]
  }
  dict for {kind entry} $kinds {
    lassign $entry count slack pin
    puts $out [format "  %-28s %5d endpoints, worst %.3f ns at %s" $kind $count $slack $pin]
  }
  close $out
  if {[llength $path_ends]} {
    sta::redirect_file_append_begin $part
    sta::report_path_ends [lrange $path_ends 0 0]
    sta::redirect_file_end
  }
}
puts "timing summary: $view $corner $mode written, clk_core [get_property [get_clocks clk_core] period] ns"
