source flow/scripts/checks.tcl

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}

define_corners slow fast
foreach lib [concat $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ADDITIONAL_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ADDITIONAL_FAST_LIBS)] {
  read_liberty -corner fast $lib
}

read_db $build/$input_db

# A name in the SDC that matches nothing only gives a warning in the timer,
# so the warnings are caught and made fatal.
proc read_constraints {} {
  global sdc_file
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error "$sdc_file: $message"
  }
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $warnings]
  if {$unmatched} {
    error "$sdc_file: $unmatched constraints match nothing"
  }
}

read_constraints
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1
sta::set_recovery_removal_checks_enabled 1

# wire estimates fitted to the kit's extraction, from placement on
source flow/scripts/rc.tcl
