# deliberate test bug: 6,000 unplaced delay cells under a name that no hold
# repair step gives, about 13% of the standard cell area
set database $::env(FAULT_DB)
if {[file pathtype $database] ne "relative"} {
  puts "add_renamed_hold_cells: give the path from the project's root"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 6000} {incr index} {
  odb::dbInst_create $block $master planted_delay_$index
}
puts "add_renamed_hold_cells: 6000 x [$master getName] added"

# A new file is renamed over the old one, so a linked copy of the build
# folder never reaches the file it was copied from.
write_db $database.fault
file rename -force $database.fault $database
