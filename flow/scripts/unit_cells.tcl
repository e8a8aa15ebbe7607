lassign $argv stat_file report_file

set handle [open $stat_file]
set text [read $handle]
close $handle

# local cells of each module, summed by the top-level instance it sits in
set module ""
foreach line [split $text \n] {
  if {[regexp {^=== (.+) ===$} $line -> module]} {
    if {$module eq "design hierarchy"} {
      break
    }
    set unit top
    regexp {\$keitele_tlc\.([^.]+)} $module -> unit
    regsub {^u_(sync|reset)_.*} $unit {synchronizers} unit
    foreach key {cells buffers area} {
      if {![info exists count($unit,$key)]} {
        set count($unit,$key) 0
      }
    }
    continue
  }
  if {$module eq "" || ![regexp {^\s+(\d+)\s+([\d.E+]+)\s+(sg13g2_\w+)$} $line -> number area cell]} {
    continue
  }
  incr count($unit,cells) $number
  if {[string match sg13g2_buf_* $cell]} {
    incr count($unit,buffers) $number
  }
  set count($unit,area) [expr {$count($unit,area) + $area}]
}

set output [open $report_file w]
set row "%-16s %8s %8s %10s %10s"
puts $output [format $row unit cells buffers "no buffers" "area um2"]
set total(cells) 0
set total(buffers) 0
set total(area) 0.0
foreach key [lsort [array names count *,cells]] {
  set unit [lindex [split $key ,] 0]
  set cells $count($unit,cells)
  set buffers $count($unit,buffers)
  puts $output [format $row $unit $cells $buffers [expr {$cells - $buffers}] [format %.0f $count($unit,area)]]
  foreach field {cells buffers area} {
    set total($field) [expr {$total($field) + $count($unit,$field)}]
  }
}
puts $output [format $row total $total(cells) $total(buffers) [expr {$total(cells) - $total(buffers)}] [format %.0f $total(area)]]
close $output
