# One record per pin box of every top-level port, in database units:
# name direction signal layer x0 y0 x1 y1 side order. The side is the die
# edge that the box touches, or the edges joined by "+" when it touches
# more than one (a supply strap across the block), or "inside". Signal
# ports are numbered from 1 along their side, south to north on the west
# and east edges and west to east on the north and south edges. Supply
# boxes are compared by position alone and take no number.
proc pin_records {block} {
  set die [$block getDieArea]
  set records {}
  foreach bterm [$block getBTerms] {
    set signal [$bterm getSigType]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set sides {}
        foreach {side edge coordinate} [list west [$die xMin] [$box xMin] east [$die xMax] [$box xMax] \
            south [$die yMin] [$box yMin] north [$die yMax] [$box yMax]] {
          if {$coordinate == $edge} {
            lappend sides $side
          }
        }
        set side [expr {[llength $sides] ? [join $sides +] : "inside"}]
        lappend records [list [$bterm getName] [$bterm getIoType] $signal [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax] $side ""]
      }
    }
  }

  # order along each side
  set numbered {}
  set along {west 5 east 5 south 4 north 4}
  foreach record [lsort -index 0 $records] {
    lassign $record name direction signal layer x0 y0 x1 y1 side
    if {$signal in {POWER GROUND} || ![dict exists $along $side]} {
      lappend numbered $record
      continue
    }
    dict lappend by_side $side $record
  }
  if {[info exists by_side]} {
    dict for {side group} $by_side {
      set order 0
      foreach record [lsort -integer -index [dict get $along $side] $group] {
        lappend numbered [lreplace $record 9 9 [incr order]]
      }
    }
  }
  return $numbered
}

proc die_record {block} {
  set die [$block getDieArea]
  return [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
}
