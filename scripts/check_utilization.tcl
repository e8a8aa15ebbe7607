set final_db $::env(FINAL_DB)
if {![file exists $final_db]} {
  puts "utilization: FAIL, $final_db not found"
  exit 1
}
read_db $final_db

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# limits
# The specification's 53% and 1.6:1 are read to the two figures given,
# so the routed block must lie between 52.5% and 53.5%, and the core ratio
# between 1.55 and 1.65.
source flow/scripts/freeze.tcl
set utilization_tolerance 0.5
set aspect_tolerance 0.05
foreach name {target_utilization utilization_tolerance} {
  if {[info exists ::env(CHECK_[string toupper $name])]} {
    set $name $::env(CHECK_[string toupper $name])
  }
}

proc size {box} {
  global dbu
  return [list [expr {([$box xMax] - [$box xMin]) / $dbu}] [expr {([$box yMax] - [$box yMin]) / $dbu}]]
}

# outline
lassign [size [$block getDieArea]] die_width die_height
lassign [size [$block getCoreArea]] core_width core_height
set die_area [expr {$die_width * $die_height}]
set core_area [expr {$core_width * $core_height}]
set rectangle [[$block getDieAreaPolygon] isRect]
puts [format "utilization: die %.2f x %.2f um (%.0f um2)%s" $die_width $die_height $die_area [expr {$rectangle ? "" : ", not a rectangle"}]]
puts [format "utilization: core %.2f x %.2f um (%.0f um2)" $core_width $core_height $core_area]
if {!$rectangle} {
  puts "utilization: FAIL outline is not a rectangle"
  incr failures
}

# cell and macro area
# Fill, decap and tap cells are left out, as OpenROAD leaves them out of
# its design area. Antenna diodes stay in.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}
      || [string match -nocase *decap* [$master getName]] || [string match -nocase *fill* [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
if {$core_area <= 0 || $cells == 0} {
  puts "utilization: FAIL, $final_db has no core area or no cells"
  exit 1
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]
set die_aspect [expr {$die_width / $die_height}]
puts [format "utilization: %d standard cells %.0f um2, %d macros %.0f um2" $cells $cell_area $macros $macro_area]

# figures against the limits
set low [expr {$target_utilization - $utilization_tolerance}]
set high [expr {$target_utilization + $utilization_tolerance}]
if {$utilization > $high || $utilization < $low} {
  puts [format "utilization: FAIL utilization %.2f%% outside %.1f to %.1f%%" $utilization $low $high]
  incr failures
} else {
  puts [format "utilization: PASS utilization %.2f%%, limit %.1f to %.1f%%" $utilization $low $high]
}
set verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance ? "PASS" : "FAIL"}]
puts [format "utilization: %s aspect ratio %.3f:1 (core), %.3f:1 (die), limit %.2f to %.2f" $verdict \
  $aspect $die_aspect [expr {$target_aspect - $aspect_tolerance}] [expr {$target_aspect + $aspect_tolerance}]]
if {$verdict eq "FAIL"} {
  incr failures
}
if {$failures} {
  exit 1
}
