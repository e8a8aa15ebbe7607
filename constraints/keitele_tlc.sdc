set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# The flow's own stages use mode flow, which has func's clocks and leaves
# every test control free, so that repair buffers those nets and times the
# paths of all modes at once.
if {$mode ni {func shift capture bist jtag flow}} {
  error "keitele_tlc.sdc: unknown mode '$mode'"
}

# clocks
# One SDC serves both speed grades: CORE_PERIOD_NS gives clk_core's
# period, 8.51 ns at 117.5 MHz or 8.0 ns at 125 MHz. The sign-off
# configurations set it as a mode variable and the flow from flow/config.mk.
if {![info exists ::env(CORE_PERIOD_NS)]} {
  error "keitele_tlc.sdc: CORE_PERIOD_NS is not set (8.51 or 8.0)"
}
set grade_period $::env(CORE_PERIOD_NS)
if {$grade_period ni {8.51 8.0}} {
  error "keitele_tlc.sdc: CORE_PERIOD_NS '$grade_period' is neither 8.51 nor 8.0"
}
set core_period $grade_period
set tap_period 50.0
if {$mode eq "shift"} {
  set core_period 20.0
  set tap_period 20.0
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name tck -period $tap_period [get_ports tck]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# mode
# scan_en is held low outside shift. In shift it is left free, so that its
# paths into the scan multiplexers and the clock gates' test enables are
# timed for setup and hold against its budget below. The TAP's mode
# register and the clk_core synchronizer stages that carry it are not
# scanned and hold the selected mode as static levels, except in jtag,
# where they are left free so that mode changes and the BIST handshake are
# timed.
set test_level [expr {$mode in {shift capture}}]
set bist_level [expr {$mode eq "bist"}]
if {$mode ni {shift flow}} {
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode ni {jtag flow}} {
  set_case_analysis $test_level [get_pins {u_tap.mode_scan$*/Q u_sync_scan.q$*/Q}]
  set_case_analysis $bist_level [get_pins {u_tap.mode_bist$*/Q u_sync_bist.q$*/Q}]
}

# drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {tdo scan_out[*]}]
set_max_fanout 8 [current_design]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set tap_clock [at_mean_arrival tck]

# spectrum input, west edge
# The specification's shares of the period: 40% on the west ports and 65%
# on the east ports, 3.4 and 5.5 ns at 117.5 MHz (rounded down there), 3.2
# and 5.2 ns at 125 MHz.
set spectrum_budget [expr {$grade_period == 8.51 ? 3.4 : 0.40 * $core_period}]
set residual_budget [expr {$grade_period == 8.51 ? 5.5 : 0.65 * $core_period}]
if {$mode eq "shift"} {
  set spectrum_budget [expr {0.40 * $core_period}]
  set residual_budget [expr {0.65 * $core_period}]
}
set spectrum_inputs [get_ports {spec_in_valid spec_in_data[*] spec_in_first spec_in_config}]
set_input_delay {*}$core_clock -max $spectrum_budget $spectrum_inputs
set_input_delay {*}$core_clock -min 0.0 $spectrum_inputs
set_output_delay {*}$core_clock -max $spectrum_budget [get_ports spec_in_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports spec_in_ready]

# residual output, east edge
set residual_outputs [get_ports {res_out_valid res_out_data[*] res_out_first}]
set_output_delay {*}$core_clock -max $residual_budget $residual_outputs
set_output_delay {*}$core_clock -min 0.0 $residual_outputs
set_input_delay {*}$core_clock -max $residual_budget [get_ports res_out_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports res_out_ready]

# TAP, south edge
set tap_budget [expr {$tap_period / 2}]
set_input_delay {*}$tap_clock -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0.0 [get_ports {tms tdi}]
# IEEE 1149.1 changes tdo on the falling edge of tck, so its budget of half
# a period counts from that edge
set_output_delay {*}$tap_clock -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$tap_clock -clock_fall -min 0.0 [get_ports tdo]

# scan, south edge
set scan_budget [expr {$core_period / 2}]
set_input_delay {*}$core_clock -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[*]}]
# scan_en changes only in shift, where the tester drives tck in phase with
# clk_core at 20 ns and shift mode times its paths into tck registers. The
# flow's own mode has func's clocks, in which those paths would be a
# crossing from clk_core bounded to 8.0 ns, so they are left out of setup
# there; their hold is still repaired.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks tck]
}

# asynchronous resets
# rst_core_n and trst_n assert asynchronously, and rst_core_n releases
# through its synchronizer. Their paths are bounded to one clk_core period
# of the fast grade, 8.0 ns, at both grades, and their removal checks are
# cut.
set crossing_bound 8.0
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_core_n trst_n}]
set_false_path -hold -from [get_ports {rst_core_n trst_n}]
# trst_n also forces tdo low through a gate. The tester does not sample
# tdo while it holds the TAP in reset, so that path is not timed.
set_false_path -from [get_ports trst_n] -to [get_ports tdo]

# tck and clk_core crossings
# Outside shift the clocks are asynchronous. Mode bits, the BIST start
# request, its acknowledge, done and the alignment error pass through
# two-flop synchronizers, and the fail bits are read only while the
# synchronized done holds them still, so each crossing is bounded to one
# clk_core period of the fast grade (8.0 ns) with its hold check cut.
if {$mode ne "shift"} {
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
}
