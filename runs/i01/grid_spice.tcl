set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
set ::env(BUILD_DIR) [file dirname $::env(FINAL_DB)]
set input_db [file tail $::env(FINAL_DB)]
source flow/scripts/open.tcl
read_spef -corner slow [file rootname $::env(FINAL_DB)]_slow.spef

# layer resistance from the technology LEF, as in the check
set tech [ord::get_db_tech]
set lef [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set text [read $lef]
close $lef
foreach {-> name body} [regexp -all -inline {LAYER (\w+?)\n(.*?)\nEND \1\n} $text] {
  if {[regexp -line {^\s*RESISTANCE\s+RPERSQ\s+([\d.]+)} $body -> ohms]
      || [regexp -line {^\s*RESISTANCE\s+([\d.]+)} $body -> ohms]} {
    [$tech findLayer $name] setResistance $ohms
  }
}

set_pdnsim_net_voltage -net VDD -voltage 1.08 -corner slow
write_pg_spice -net VDD -vsrc $::env(SOURCES) -corner slow $::env(SPICE)
