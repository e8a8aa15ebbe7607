read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

proc spacer_counts {block} {
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr counts [$master getName]
    }
  }
  return $counts
}
puts "variant: before [spacer_counts $block]"

switch $::env(VARIANT) {
  remove_decap {
    foreach inst [$block getInsts] {
      if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
  }
  remove_named {
    foreach name $::env(NAMES) {
      odb::dbInst_destroy [$block findInst $name]
    }
  }
  plain_fill {
    remove_fillers
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  }
  add_decap {
    remove_fillers
    filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
  }
}
global_connect
puts "variant: after [spacer_counts $block]"

write_db $::env(OUT_DB)
