set input_db 2_floorplan.odb
source flow/scripts/open.tcl

set block [ord::get_db_block]

# flops kept out of the chains
# Shifting the TAP's state, instruction or mode registers, or the clk_core
# stages that carry the mode, would leave scan mode. The reset synchronizer
# stages are held cleared in test mode and could not shift.
set unscanned {
  u_tap.state_q*
  u_tap.instruction_q*
  u_tap.instruction_shift_q*
  u_tap.mode_scan$*
  u_tap.mode_bist$*
  u_sync_scan.*
  u_sync_bist.*
  u_reset_core.*
  u_reset_handshake.*
}
set kept {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $unscanned {
    if {[string match $pattern $name] && [[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
      lappend kept $inst
      break
    }
  }
}
puts "unscanned flops: [llength $kept]"

# scan replacement
# This must run before the power grid is built, because scan_replace stops
# on this kit once the grid exists.
set_dft_config -max_chains 16 -clock_mixing clock_mix
scan_replace
foreach inst $kept {
  $inst setDoNotTouch 0
}

# scan enable
# Chains are stitched by location after placement. The enable is joined
# now so that placement and repair see its load.
set scan_enable [$block findNet scan_en]
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq "NULL"} {
      $pin connect $scan_enable
    }
    incr scan_flops
  } elseif {[string match sg13g2_df* $master]} {
    lappend plain $inst
  }
}
puts "scan flops: $scan_flops"

set stray {}
foreach inst $plain {
  if {$inst ni $kept} {
    lappend stray [$inst getName]
  }
}
if {[llength $stray]} {
  error "flops left without scan: $stray"
}

write_db $build/3_scan.odb
