set final_db $::env(FINAL_DB)
if {![file exists $final_db]} {
  puts "fill: FAIL, $final_db not found"
  exit 1
}
read_db $final_db

source flow/scripts/empty_sites.tcl
set empty [report_empty_sites [ord::get_db_block] stdout]
if {$empty != 0} {
  exit 1
}
