# Extracts the routed layout with the kit's rules, once for each database,
# and reads it for the corners given ({corner scale ...}, with an empty
# corner name when the session has one corner only). The capacitance is
# scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off
# does with these nominal rules. setRC.tcl writes its own cut resistances
# into the database, so the technology LEF's are put back first.
proc read_extracted {odb spef scales} {
  if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
    # Extraction rewrites the wires' encoding, and a detailed route in the
    # same session then stopped on diagonal segments (DRT-1010) and left
    # pins unreached (DRT-0206, run r12 and its ECO rerun). Sessions that route
    # afterwards read an extraction made beforehand (flow/scripts/extract.tcl).
    if {[info exists ::routes_after_extraction]} {
      error "$spef is missing or older than $odb; extract it in a session of its own"
    }
    set tech [ord::get_db_tech]
    set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
    set text [read $lef]
    close $lef
    foreach {-> name body} [regexp -all -inline {LAYER (\w+?)\n(.*?)\nEND \1\n} $text] {
      if {[regexp {TYPE\s+CUT} $body] && [regexp -line {^\s*RESISTANCE\s+([\d.]+)} $body -> ohms]} {
        [$tech findLayer $name] setResistance $ohms
      }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    write_spef $spef.tmp
    file rename -force $spef.tmp $spef
  }
  set in [open $spef]
  set text [read $in]
  close $in
  foreach {corner scale} $scales {
    set copy [file rootname $spef]_[expr {$corner eq "" ? "only" : $corner}].spef
    set out [open $copy w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $out
    if {$corner eq ""} {
      read_spef $copy
    } else {
      read_spef -corner $corner $copy
    }
  }
}
