set input_db 4_place.odb
source flow/scripts/open.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set report $build/reports/4_place_$mode.rpt
file mkdir [file dirname $report]

check_endpoints $mode

estimate_parasitics -placement

sta::redirect_file_begin $report
sta::report_line "mode $mode, placed, ideal clocks, setup paths at the slow corner"
report_tns -max
report_wns -max
report_checks -path_delay max -scenes slow -group_path_count 25 -format end
report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance input_pin fanout} -format full_clock_expanded -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end

set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
puts [format "%s: worst setup slack %.3f ns at %s" $mode [expr {[$worst slack] * 1e9}] [get_full_name [$worst pin]]]
report_tns -max
