# A diode beside each SRAM input that logic drives
#
# The SRAM's own wire from an input pin to its gates is up to 41% of the
# antenna limit (ANTENNAMAXAREACAR of the SRAM views against the technology
# LEF's 200), and check_antennas counts only the block's wire, so a long
# route to an SRAM input can break the rule in the GDS while
# check_antennas passes. A driver or diode protects a gate only from the
# metal layer that joins it, and the driver of a long net often joins it
# only on Metal4 or Metal5. An sg13g2_antennanp in the first row outside
# the macro's halo, under the pin's column, joins the pin on the low
# layers, ahead of the long wire.
#
# Inputs on a tie cell's net are left out: each has its own tie cell within
# 60 um (repair_tie_fanout at the floorplan), whose output diffusion joins
# the net on Metal1. An input that already has a diode within
# sram_diode_reach of its pin keeps it, so the procedure can run again
# after each edit that splits or reroutes a net.
#
# The caller has started the incremental global route; the procedure places
# the diodes near their pins, and the caller connects their supplies and
# legalizes them.

set sram_diode_master sg13g2_antennanp
set sram_diode_reach 30.0

proc sram_input_diodes {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::sram_diode_master]
  if {$master eq "NULL"} {
    error "sram diodes: $::sram_diode_master not in the libraries"
  }
  set reach [expr {round($::sram_diode_reach * $dbu)}]
  set halo [expr {round(10.0 * $dbu)}]
  set row_height [$master getHeight]
  set site_width [[$master getSite] getWidth]
  set width [$master getWidth]

  set added 0
  set kept 0
  set tied 0
  set index 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro_box [$inst getBBox]
    foreach pin [$inst getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} {
        continue
      }
      set net [$pin getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set box [$pin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set tie 0
      set near 0
      foreach other [$net getITerms] {
        set other_master [[$other getInst] getMaster]
        if {[$other isOutputSignal] && [string match sg13g2_tie* [$other_master getName]]} {
          set tie 1
        }
        if {[$other_master getName] eq $::sram_diode_master} {
          lassign [[$other getInst] getLocation] dx dy
          if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            set near 1
          }
        }
      }
      if {$tie} {
        incr tied
        continue
      }
      if {$near} {
        incr kept
        continue
      }
      # the first row outside the halo, on the side of the macro that the
      # pin lies on
      if {$y - [$macro_box yMin] <= [$macro_box yMax] - $y} {
        set diode_y [expr {[$macro_box yMin] - $halo - $row_height}]
      } else {
        set diode_y [expr {[$macro_box yMax] + $halo}]
      }
      set diode_x [expr {(($x - $width / 2) / $site_width) * $site_width}]
      while {[$block findInst "${prefix}_$index"] ne "NULL"} {
        incr index
      }
      set diode [odb::dbInst_create $block $master "${prefix}_$index"]
      $diode setLocation $diode_x $diode_y
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr added
    }
  }
  puts "sram diodes: $added added, $kept inputs already had one, $tied inputs on tie cells left out"
  return $added
}
