set final_db $::env(FINAL_DB)
if {![file exists $final_db]} {
  puts "hold share: FAIL, $final_db not found"
  exit 1
}
read_db $final_db

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set limit_pct 10.0

# A hold cell is any cell that the flow marked with the property
# hold_repair when hold repair inserted it, any kit delay cell whatever
# its name, and any cell named as the flow names hold cells (hold<N>,
# eco_hold_<N> and other top-level <prefix>_hold_<N>), which covers
# databases written before the marking and cells that slew repair later
# resized to a buffer. Each cell is counted once, under the first of
# these reasons that applies.
set reasons {property "marked by hold repair" delay "kit delay cells (sg13g2_dlygate*)" name "named as hold cells"}
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set hold_reasons {property 0 delay 0 name 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
      || [string match -nocase *decap* [$master getName]] || [string match -nocase *fill* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[odb::dbBoolProperty_find $inst hold_repair] ne "NULL"} {
    set reason property
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    set reason delay
  } elseif {[regexp {^(hold|\w*_hold_)\d+$} [$inst getName]]} {
    set reason name
  } else {
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_count
  dict incr hold_masters [$master getName]
  dict incr hold_reasons $reason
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
dict for {reason text} $reasons {
  puts [format "hold share: %5d %s" [dict get $hold_reasons $reason] $text]
}
puts [format "hold share: %d hold cells, %.1f um2 of %.1f um2 of standard cells (no macros, fill, decap, tap or antenna cells)" \
  $hold_count $hold_area $cell_area]
if {$share < $limit_pct} {
  puts [format "hold share: PASS %.2f%% of cell area, limit %.0f%%" $share $limit_pct]
} else {
  puts [format "hold share: FAIL %.2f%% of cell area, limit %.0f%%" $share $limit_pct]
  exit 1
}
