# row sites that hold no cell, by column and by placement blockage
# Writes one line a region and a verdict to the channel given, and returns
# the number of empty sites.
proc report_empty_sites {block channel} {
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # rows by their lower edge
  set rows {}
  set site_count 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$site getWidth] [$site getHeight]]
    incr site_count [$row getSiteCount]
  }
  if {!$site_count} {
    puts $channel "fill: FAIL, the block has no rows"
    return -1
  }

  # columns from the macros that stand in rows of their own
  set macro_boxes {}
  set middle_left {}
  set middle_right {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[string match *u_coef* [$inst getName]]} {
      set middle_left [expr {$middle_left eq "" ? [$box xMin] : min($middle_left, [$box xMin])}]
      set middle_right [expr {$middle_right eq "" ? [$box xMax] : max($middle_right, [$box xMax])}]
    }
  }

  # placement blockages other than the macro halos
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set area [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo 0
    foreach macro $macro_boxes {
      lassign $macro x1 y1 x2 y2
      if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
        set halo 1
      }
    }
    if {!$halo} {
      lappend keepouts $area
    }
  }

  # cells over each row
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend covered [$box yMin] [list [$box xMin] [$box xMax]]
  }

  # gaps
  set empty_sites 0
  set regions {}
  dict for {y segments} $rows {
    set spans [lsort -integer -index 0 [expr {[dict exists $covered $y] ? [dict get $covered $y] : {}}]]
    foreach segment $segments {
      lassign $segment row_left row_right site_width site_height
      set cursor $row_left
      foreach span [concat $spans [list [list $row_right $row_right]]] {
        lassign $span left right
        if {$right <= $row_left || $left > $row_right} {
          continue
        }
        if {$left > $cursor} {
          set sites [expr {($left - $cursor) / $site_width}]
          incr empty_sites $sites
          set x [expr {($cursor + $left) / 2}]
          if {$middle_left ne "" && $x < $middle_left} {
            set column west
          } elseif {$middle_right ne "" && $x > $middle_right} {
            set column east
          } else {
            set column middle
          }
          set where "outside the blockages"
          foreach area $keepouts {
            lassign $area x1 y1 x2 y2
            if {$cursor < $x2 && $left > $x1 && $y < $y2 && $y + $site_height > $y1} {
              set where [format "in blockage (%.2f, %.2f) to (%.2f, %.2f)" \
                [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] [expr {$x2 / $dbu}] [expr {$y2 / $dbu}]]
            }
          }
          dict incr regions "$column column, $where" $sites
          dict set site_area "$column column, $where" [expr {$site_width * $site_height / $dbu / $dbu}]
        }
        set cursor [expr {max($cursor, $right)}]
      }
    }
  }

  # report
  set empty_area 0.0
  foreach region [lsort [dict keys $regions]] {
    set area [expr {[dict get $regions $region] * [dict get $site_area $region]}]
    set empty_area [expr {$empty_area + $area}]
    puts $channel [format "fill: %8d empty sites %12.1f um2  %s" [dict get $regions $region] $area $region]
  }
  if {$empty_sites} {
    puts $channel [format "fill: FAIL, %d of %d row sites (%.1f um2) hold no cell" $empty_sites $site_count $empty_area]
  } else {
    puts $channel [format "fill: PASS, every one of %d row sites holds a cell" $site_count]
  }
  return $empty_sites
}
