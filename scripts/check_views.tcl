set build $::env(BUILD_DIR)
set handoff $build/handoff

# Liberty
foreach file $::env(VIEW_LIBS) {
  set name [file rootname [file tail $file]]
  if {[catch {read_liberty $file} message]} {
    puts "readback: lib_error $name does not load ([string map {\n { }} $message])"
    continue
  }
  set library [sta::find_liberty $name]
  if {$library eq "NULL"} {
    puts "readback: lib_error $name no library of that name"
    continue
  }
  set cell [$library find_liberty_cell keitele_tlc]
  if {$cell eq "NULL"} {
    puts "readback: lib_error $name no cell keitele_tlc"
    continue
  }
  foreach pin [get_lib_pins $name/keitele_tlc/*] {
    puts "readback: lib_pin $name [get_name $pin] [get_property $pin direction]"
  }

  # The model's clock-tree arcs have no related pin, so they are skipped.
  # OpenSTA's report_lib_cell crashes on them.
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from eq "NULL"} {
      continue
    }
    foreach arc [$arc_set timing_arcs] {
      puts "readback: lib_arc $name [$from name] [[$arc_set to] name] [string map {{ } _} [$arc role]]"
    }
  }
  puts "readback: lib_done $name"
}

# block size and ports in the final database
read_db $build/6_final.odb
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts "readback: die [expr {[$die dx] / $microns}] [expr {[$die dy] / $microns}]"
foreach term [$block getBTerms] {
  puts "readback: db_port [$term getName] [$term getSigType]"
}

# abstract
read_lef -library $handoff/keitele_tlc.lef
set master [[ord::get_db] findMaster keitele_tlc]
if {$master eq "NULL"} {
  puts "readback: lef_error no macro keitele_tlc"
} else {
  puts "readback: lef_size [expr {[$master getWidth] / $microns}] [expr {[$master getHeight] / $microns}]"
  foreach term [$master getMTerms] {
    set layers {}
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    puts "readback: lef_pin [$term getName] [$term getIoType] [$term getSigType] [lsort -unique $layers]"
  }
  foreach box [$master getObstructions] {
    puts "readback: lef_obs [[$box getTechLayer] getName]"
  }
}
puts "readback: end"
