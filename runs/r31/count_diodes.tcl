# Counts the antenna diodes of a routed database and, for each SRAM input
# on a net that logic drives, the distance to the nearest diode on its net.
# Used for run r31's record:
#   FINAL_DB=build/keitele_tlc/6_final.odb openroad -exit -no_init runs/r31/count_diodes.tcl
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set by_origin {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^sram_diode_(6_eco2?_)?} $name -> stage]} {
    dict incr by_origin "SRAM inputs, [expr {$stage eq "" ? "global route" : [string trimright $stage _]}]"
  } else {
    dict incr by_origin "repair_antennas"
  }
}
dict for {origin count} $by_origin {
  puts "diodes: $count from $origin"
}

set histogram {}
set without 0
set driven 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT" || [$pin getNet] eq "NULL"} {
      continue
    }
    set tie 0
    set best -1
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach other [[$pin getNet] getITerms] {
      set master [[$other getInst] getMaster]
      if {[$other isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
        set tie 1
      }
      if {[$master getName] eq "sg13g2_antennanp"} {
        lassign [[$other getInst] getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / $dbu}]
        if {$best < 0 || $distance < $best} {
          set best $distance
        }
      }
    }
    if {$tie} {
      continue
    }
    incr driven
    if {$best < 0} {
      incr without
    } else {
      dict incr histogram [expr {int($best / 5) * 5}]
    }
  }
}
puts "SRAM inputs driven by logic: $driven, with no diode on their net: $without"
foreach bin [lsort -integer [dict keys $histogram]] {
  puts [format "nearest diode %3d to %3d um from the pin: %d inputs" $bin [expr {$bin + 5}] [dict get $histogram $bin]]
}
