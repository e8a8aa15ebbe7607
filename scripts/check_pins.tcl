source scripts/pin_ports.tcl

set final_db $::env(FINAL_DB)
set table $::env(PIN_TABLE)
foreach file [list $final_db $table] {
  if {![file exists $file]} {
    puts "pins: FAIL, $file not found"
    exit 1
  }
}
if {[catch {read_db $final_db} message]} {
  puts "pins: FAIL, $final_db unreadable: $message"
  exit 1
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc unreadable {number line reason} {
  global table
  puts "pins: FAIL, $table line $number unreadable ($reason): $line"
  exit 1
}

proc to_dbu {value number line} {
  global dbu
  if {![string is double -strict $value]} {
    unreadable $number $line "$value is not a number"
  }
  set scaled [expr {$value * $dbu}]
  if {abs($scaled - round($scaled)) > 1e-6} {
    unreadable $number $line "$value um is off the database grid"
  }
  return [expr {round($scaled)}]
}

proc um {value} {
  global dbu
  return [format %.[expr {max(3, int(ceil(log10($dbu))))}]f [expr {double($value) / $dbu}]]
}

proc corners {x0 y0 x1 y1} {
  return "[um $x0] [um $y0] [um $x1] [um $y1] um"
}

# table
set header kind,name,direction,signal,layer,x0,y0,x1,y1,side,order
set side_pattern {^((west|east|south|north)(\+(west|east|south|north))*|inside)$}
set file [open $table]
set lines [split [string trimright [read $file] \n] \n]
close $file
set number 0
set seen_header 0
set reference {}
foreach line $lines {
  incr number
  if {[string index $line 0] eq "#"} {
    continue
  }
  if {!$seen_header} {
    if {$line ne $header} {
      unreadable $number $line "expected the header $header"
    }
    set seen_header 1
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 11} {
    unreadable $number $line "[llength $fields] fields, expected 11"
  }
  lassign $fields kind name direction signal layer x0 y0 x1 y1 side order
  switch -- $kind {
    release {
      if {[info exists release] || $name eq ""} {
        unreadable $number $line "a second or empty release"
      }
      set release $name
    }
    die {
      if {[info exists reference_die]} {
        unreadable $number $line "a second die"
      }
      set reference_name $name
      set reference_die [list [to_dbu $x0 $number $line] [to_dbu $y0 $number $line] \
        [to_dbu $x1 $number $line] [to_dbu $y1 $number $line]]
    }
    port {
      if {$name eq "" || $layer eq "" || $direction ni {INPUT OUTPUT INOUT FEEDTHRU}
          || $signal ni {SIGNAL CLOCK ANALOG RESET SCAN TIEOFF POWER GROUND}} {
        unreadable $number $line "name, direction, signal type or layer"
      }
      if {![regexp $side_pattern $side]} {
        unreadable $number $line "side $side"
      }
      set supply [expr {$signal in {POWER GROUND}}]
      if {$supply ? $order ne "" : ![string is integer -strict $order] || $order < 1} {
        unreadable $number $line "order $order"
      }
      if {[dict exists $reference $name]} {
        set previous [dict get $reference $name]
        if {!$supply || [dict get $previous direction] ne $direction || [dict get $previous signal] ne $signal} {
          unreadable $number $line "port $name given again"
        }
      } else {
        dict set reference $name [dict create direction $direction signal $signal boxes {}]
      }
      dict set reference $name boxes [linsert [dict get $reference $name boxes] end [list $layer \
        [to_dbu $x0 $number $line] [to_dbu $y0 $number $line] [to_dbu $x1 $number $line] [to_dbu $y1 $number $line] \
        $side $order]]
    }
    default {
      unreadable $number $line "kind $kind"
    }
  }
}
if {![info exists release] || ![info exists reference_die] || ![dict size $reference]} {
  puts "pins: FAIL, $table lacks its release, die or port lines"
  exit 1
}

# layout
set layout {}
foreach record [pin_records $block] {
  lassign $record name direction signal layer x0 y0 x1 y1 side order
  if {![dict exists $layout $name]} {
    dict set layout $name [dict create direction $direction signal $signal boxes {}]
  }
  dict set layout $name boxes [linsert [dict get $layout $name boxes] end [list $layer $x0 $y0 $x1 $y1 $side $order]]
}

# differences
set differences 0
proc differ {text} {
  global differences
  puts "pins: DIFF $text"
  incr differences
}

if {[$block getName] ne $reference_name} {
  differ "block [$block getName], release $release $reference_name"
}
set die [die_record $block]
if {$die ne $reference_die} {
  differ "die [corners {*}$die], release $release [corners {*}$reference_die]"
}

set equal 0
foreach name [lsort -dictionary [dict keys $reference]] {
  set before $differences
  set wanted [dict get $reference $name]
  if {![dict exists $layout $name]} {
    differ "$name missing, release $release has it on the [lindex [dict get $wanted boxes] 0 5] side"
    continue
  }
  set found [dict get $layout $name]
  foreach field {direction signal} {
    if {[dict get $found $field] ne [dict get $wanted $field]} {
      differ "$name $field [dict get $found $field], release $release [dict get $wanted $field]"
    }
  }
  set found_boxes [dict get $found boxes]
  set wanted_boxes [dict get $wanted boxes]
  if {[llength $found_boxes] == 1 && [llength $wanted_boxes] == 1} {
    lassign [lindex $found_boxes 0] layer x0 y0 x1 y1 side order
    lassign [lindex $wanted_boxes 0] wanted_layer wanted_x0 wanted_y0 wanted_x1 wanted_y1 wanted_side wanted_order
    if {$layer ne $wanted_layer} {
      differ "$name layer $layer, release $release $wanted_layer"
    }
    if {[list $x0 $y0 $x1 $y1] ne [list $wanted_x0 $wanted_y0 $wanted_x1 $wanted_y1]} {
      differ "$name box [corners $x0 $y0 $x1 $y1], release $release [corners $wanted_x0 $wanted_y0 $wanted_x1 $wanted_y1]"
    }
    if {$side ne $wanted_side} {
      differ "$name side $side, release $release $wanted_side"
    } elseif {$order ne $wanted_order} {
      differ "$name order $order on the $side side, release $release $wanted_order"
    }
  } else {
    # Supply ports have many boxes, which are matched as sets.
    set remaining $found_boxes
    foreach box $wanted_boxes {
      set index [lsearch -exact $remaining $box]
      if {$index < 0} {
        differ "$name box [lindex $box 0] [corners {*}[lrange $box 1 4]] ([lindex $box 5]) missing"
      } else {
        set remaining [lreplace $remaining $index $index]
      }
    }
    foreach box $remaining {
      differ "$name box [lindex $box 0] [corners {*}[lrange $box 1 4]] ([lindex $box 5]) not in release $release"
    }
  }
  if {$differences == $before} {
    incr equal
  }
}
foreach name [lsort -dictionary [dict keys $layout]] {
  if {![dict exists $reference $name]} {
    differ "$name not in release $release"
  }
}

set ports [dict size $reference]
if {$differences} {
  puts "pins: FAIL $equal of $ports ports equal to release $release, $differences [expr {$differences == 1 ? "difference" : "differences"}]"
  exit 1
}
puts "pins: PASS $equal of $ports ports equal to release $release, die [corners {*}$die] equal"
