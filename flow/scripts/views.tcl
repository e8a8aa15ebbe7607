set ::clock_tree_built 1
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(SIGNOFF_MODE)
set handoff $build/handoff
file mkdir $handoff $build/objects

# one corner a session
# With several corners loaded, the fast view took the slow corner's
# clock-to-output and hid hold misses at the top.
set cell_libs {
  slow sg13g2_stdcell_slow_1p08V_125C
  typ sg13g2_stdcell_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C
}
set macro_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $platform/lib/[dict get $cell_libs $corner].lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}
read_db $build/6_final.odb
set design [[ord::get_db_block] getName]

# The speed grade's views carry its configuration's name, the 117.5 MHz
# grade the block's own as in release 1.1. SPEF, LEF and netlist serve
# every grade.
set view $::env(VIEW_NAME)

# parasitics
source flow/scripts/parasitics.tcl
read_extracted $build/6_final.odb $build/6_final.spef [list {} [dict get {slow 1.12 typ 1 fast 0.88} $corner]]
if {$mode eq "func"} {
  file rename -force $build/6_final_only.spef $handoff/${design}_$corner.spef
} else {
  file delete $build/6_final_only.spef
}

# constraints
# The views are written from a copy of the SDC without set_driving_cell,
# since the model would otherwise count the clock port's driver into every
# arc and the top would read hold from the block too optimistically.
set in [open $::env(SDC_FILE)]
set text [read $in]
close $in
regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text
set views_sdc $build/objects/${view}_views_$mode.sdc
set out [open $views_sdc w]
puts -nonewline $out $text
close $out
read_sdc $views_sdc
set_propagated_clock [all_clocks]
if {$corner eq "slow"} {
  write_sdc -no_timestamp $handoff/${view}_$mode.sdc
}

# port groups that the mode times, for the read-back
# Each bus and each single port is one group. An input group is listed
# with the clocks that capture its setup and hold paths, an output group
# with the clocks that launch it.
set groups {}
foreach port [get_ports *] {
  dict lappend groups [regsub {\[\d+\]$} [get_name $port] {}] $port
}
set expected [open $build/objects/${view}_views_${mode}_${corner}_arcs.txt w]
dict for {group ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  foreach clock [all_clocks] {
    set clock_port [get_full_name [lindex [$clock sources] 0]]
    if {$direction eq "input"} {
      foreach {min_max check} {max setup min hold} {
        foreach path_end [find_timing_paths -from $ports -to $clock -path_delay $min_max -group_path_count 1] {
          if {![$path_end is_output_delay]} {
            puts $expected "$group input $clock_port $check"
            break
          }
        }
      }
    } elseif {[llength [find_timing_paths -from $clock -to $ports -path_delay max -group_path_count 1]]} {
      puts $expected "$group output $clock_port clock_to_output"
    }
  }
}
close $expected

# timing model
# write_timing_model counts source latency into the model
set_clock_latency -source 0 [all_clocks]

# func, bist and jtag give the same model at each corner, since the case
# analysis on the mode bits, which sets them apart, changes no path from
# or to a port. Each mode is still written from its own session, so that
# a later difference between them is not hidden.
write_timing_model -library_name ${view}_${mode}_$corner -cell_name $design $handoff/${view}_${mode}_$corner.lib

# abstract and netlist
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
  write_verilog $handoff/$design.v
}
puts "views: $view $corner $mode written, clk_core [get_property [get_clocks clk_core] period] ns"
