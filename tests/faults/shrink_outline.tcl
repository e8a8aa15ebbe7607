# deliberate test bug: die and core drawn 4% smaller in each direction, about
# 58% utilization at the same aspect ratio
set database $::env(FAULT_DB)
if {[file pathtype $database] ne "relative"} {
  puts "shrink_outline: give the path from the project's root"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set scale 0.96

proc scaled {box} {
  global scale
  return [list [expr {round([$box xMin] * $scale)}] [expr {round([$box yMin] * $scale)}] \
    [expr {round([$box xMax] * $scale)}] [expr {round([$box yMax] * $scale)}]]
}

set die [scaled [$block getDieArea]]
set core [scaled [$block getCoreArea]]
$block setDieArea [odb::new_Rect {*}$die]
$block setCoreArea [odb::new_Rect {*}$core]
set area [$block getCoreArea]
puts [format "shrink_outline: core now %.2f x %.2f um" [expr {[$area dx] / 1000.0}] [expr {[$area dy] / 1000.0}]]

# A new file is renamed over the old one, so a linked copy of the build
# folder never reaches the file it was copied from.
write_db $database.fault
file rename -force $database.fault $database
