# deliberate test bug: clk_core moved three routing tracks north along the
# west edge, still between its neighbours
set database $::env(FAULT_DB)
if {[file pathtype $database] ne "relative"} {
  puts "move_pin: give the path from the project's root"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set port [$block findBTerm clk_core]
if {$port eq "NULL" || [llength [$port getBPins]] != 1} {
  puts "move_pin: no single pin named clk_core"
  exit 1
}

set pin [lindex [$port getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {3 * [$layer getPitchY]}]
set corners [list [$box xMin] [expr {[$box yMin] + $shift}] [$box xMax] [expr {[$box yMax] + $shift}]]
set status [$pin getPlacementStatus]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $port]
odb::dbBox_create $pin $layer {*}$corners
$pin setPlacementStatus $status
set dbu [$block getDbUnitsPerMicron]
puts [format "move_pin: clk_core now at y %.3f um on %s" [expr {([lindex $corners 1] + [lindex $corners 3]) / 2.0 / $dbu}] \
  [$layer getName]]

# A new file is renamed over the old one, so a linked copy of the build
# folder never reaches the file it was copied from.
write_db $database.fault
file rename -force $database.fault $database
