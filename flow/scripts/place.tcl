set input_db 3_pdn.odb
source flow/scripts/open.tcl

# capture flops at their pins
# Each macro's capture flops are fixed beside its A_DOUT pins through global
# placement, so that the logic they feed is placed on the macros' pin side.
# Left to the placer, a coefficient bank spread along 600 um of its pin edge
# (0.65 ns of repeated net on the read path at the slow corner), and lane
# 1's power bank sat on the far side of its macro, whose read path then went
# round the macro twice (1.4 ns), both in run r19 timed at 8.0 ns.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set capture_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^(u_lane\d\.u_coef\d|u_power\d\.u_ram)\.rd_data\\?\[(\d+)\\?\]} [$inst getName] -> unit bit]
      || [$inst findITerm Q] eq "NULL"} {
    continue
  }
  set macro [$block findInst $unit.u_macro]
  lassign [[$macro findITerm "A_DOUT\[$bit\]"] getAvgXY] found x y
  if {!$found} {
    error "place: no A_DOUT\[$bit\] pin on $unit.u_macro"
  }
  set box [$macro getBBox]
  set width [[$inst getMaster] getWidth]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - 2 * $row_height}]
  } else {
    set y [expr {[$box yMax] + $row_height}]
  }
  $inst setLocation [expr {$x - $width / 2}] $y
  $inst setPlacementStatus FIRM
  lappend capture_flops $inst
}
if {[llength $capture_flops] != 12 * 32 + 2 * 16} {
  error "place: [llength $capture_flops] capture flops found, 416 expected"
}
puts "place: [llength $capture_flops] capture flops fixed at their macro pins"

# global placement
# The cells fill about a fifth of the free core. At a density of 0.60 each
# lane packed into the middle of its channel, which left the capture flops
# at the macros' pin edges more than 150 um from any other flop, beyond
# the scan hop limit. At 0.35 the lanes fill their channels.
global_placement -timing_driven -density 0.35 -pad_left 1 -pad_right 1
foreach inst $capture_flops {
  $inst setPlacementStatus PLACED
}
write_db $build/4_1_global_place.odb

# port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# macros and supplies
check_macros
global_connect
check_supplies

report_design_area
write_db $build/4_place.odb
write_def $build/4_place.def
