# Run records r25 to r28 (run on r26's layout): scripts/check_ir_shift.tcl with its hold of scan_en taken
# out, to see what the hold changes now that the shift constraints leave
# scan_en free for timing. Run with the environment of 'make ir-shift'
# (FINAL_DB, IR_CONFIG, CHECK_OUT, IR_SPACERS).
set in [open scripts/check_ir_shift.tcl]
set text [read $in]
close $in
set removed [regsub -all -line {^set_case_analysis 1 \[get_ports scan_en\]$} $text {} text]
if {$removed != 1} {
  puts "ir shift scan_en free: FAIL, found $removed holds of scan_en in scripts/check_ir_shift.tcl, not 1"
  exit 1
}
puts "ir shift scan_en free: the hold of scan_en taken out"
eval $text
