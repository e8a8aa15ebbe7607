# deliberate test bug: ten decap cells taken out of the final database,
# which leaves their row sites empty
set database $::env(FAULT_DB)
if {[file pathtype $database] ne "relative"} {
  puts "remove_decap: give the path from the project's root"
  exit 1
}
read_db $database
set block [ord::get_db_block]

set removed 0
foreach inst [$block getInsts] {
  if {$removed < 10 && [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 10} {
  puts "remove_decap: only $removed decap cells found"
  exit 1
}
puts "remove_decap: $removed decap cells removed"

# A new file is renamed over the old one, so a linked copy of the build
# folder never reaches the file it was copied from.
write_db $database.fault
file rename -force $database.fault $database
