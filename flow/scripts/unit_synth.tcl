yosys -import

set liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

read_liberty -lib $liberty
foreach lib $::env(ADDITIONAL_SLOW_LIBS) {
  read_liberty -lib -ignore_miss_func $lib
}
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top keitele_tlc

# same mapping as the flat netlist, with each unit kept whole
setattr -mod -set keep_hierarchy 1 \
  tlc_input_aligner* tlc_sequencer* tlc_power_update* tlc_lane* tlc_output_stage* \
  tlc_mbist_ctrl* tlc_tap* tlc_sync2* tlc_reset_sync*
synth -flatten -top keitele_tlc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt
setundef -zero
abc -script $::env(FLOW_HOME)/scripts/abc_area.script -liberty $liberty {*}$dont_use -D $::env(ABC_CLOCK_PERIOD_IN_PS)
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_unit_stat.txt stat -liberty $liberty
