set final_db $::env(FINAL_DB)
if {![file exists $final_db]} {
  puts "hold share: FAIL, $final_db not found"
  exit 1
}
read_db $final_db

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit_pct 10.0

# Every cell that repair_timing -hold inserts is named hold<N>, at the clock
# tree, global route and ECO stages alike, and the targeted ECO round names
# its delay cells eco_hold_<N>. Later slew repair may resize one
# (a delay cell to a buffer), which keeps its name.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match -nocase *decap* [$master getName]] || [string match -nocase *fill* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(hold|eco_hold_)\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  }
}
if {$cell_area <= 0} {
  puts "hold share: FAIL, $final_db holds no standard cells"
  exit 1
}

set share [expr {100 * $hold_area / $cell_area}]
puts "hold share: database $final_db"
dict for {name count} [lsort -stride 2 -index 0 $hold_masters] {
  puts [format "hold share: %5d x %s" $count $name]
}
puts [format "hold share: %d hold cells, %.1f um2 of %.1f um2 of standard cells (no macros, fill, decap, tap or antenna cells)" \
  $hold_count $hold_area $cell_area]
if {$share < $limit_pct} {
  puts [format "hold share: PASS %.2f%% of cell area, limit %.0f%%" $share $limit_pct]
} else {
  puts [format "hold share: FAIL %.2f%% of cell area, limit %.0f%%" $share $limit_pct]
  exit 1
}
