read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / $dbu}]]
}

# cells of the group
set group {_54450_ _54467_ _54474_ _54475_ _78301_ wire22526}
set xmin 1e12
set xmax -1e12
foreach name $group {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts "cell $name [[$inst getMaster] getName] [$inst getOrient] ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
  set xmin [expr {min($xmin, [$box xMin])}]
  set xmax [expr {max($xmax, [$box xMax])}]
  set ymin [$box yMin]
  set ymax [$box yMax]
}
set net [$block findNet $::env(NET)]

# rail and grid shapes near the group
set window [expr {round(($::env(WINDOW) + 0) * $dbu)}]
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {[$box xMax] < $xmin - $window || [$box xMin] > $xmax + $window} continue
    if {[$box yMax] < $ymin - $window || [$box yMin] > $ymax + $window} continue
    if {[$box isVia]} {
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      set layer "via [$via getName]"
    } else {
      set layer [[$box getTechLayer] getName]
    }
    puts "shape $layer ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
  }
}

# row cells on the same rows
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] < $xmin - $window || [$box xMin] > $xmax + $window} continue
  if {[$box yMax] <= $ymin - 4000 || [$box yMin] >= $ymax + 4000} continue
  puts "row [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType] ([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
}
