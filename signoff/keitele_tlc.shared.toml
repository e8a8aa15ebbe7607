# the stage databases; a trial run elsewhere is judged with -D layout=FOLDER
[vars]
layout = "build/keitele_tlc"

[files]
synth = "$layout/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# macros
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/tlc_sram_2p_model.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"
model = ["tb/models/tlc_sram_2p_model.sv", "tb/models/RM_IHPSG13_2P_256x16_c2_bm_bist.sv"]

# supply taps on the TopMetal1 straps, five per rail: VDD at 1/6, 1/2 and
# 5/6 of the width on the north edge and 1/3, 2/3 on the south edge, VSS
# the other way round, each on the nearest strap of its rail. The sources
# lines are generated: 'make supply-taps' copies them from the power grid
# stage, which fails while they differ from its straps.
[power]
mode = "func"
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
sources.VDD = [["TopMetal1", 479.48, 1789.72], ["TopMetal1", 1439.48, 1789.72], ["TopMetal1", 2359.48, 1789.72], ["TopMetal1", 959.48, 2.00], ["TopMetal1", 1919.48, 2.00]]
sources.VSS = [["TopMetal1", 939.48, 1789.72], ["TopMetal1", 1899.48, 1789.72], ["TopMetal1", 459.48, 2.00], ["TopMetal1", 1419.48, 2.00], ["TopMetal1", 2379.48, 2.00]]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mode_scan", "u_tap.mode_bist"]
to = ["u_sync_scan.stage1_q", "u_sync_bist.stage1_q"]
reason = "TAP mode bits reach clk_core as static levels through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["u_tap.mode_scan"]
reason = "leaving scan mode asserts the core reset at once: the TAP's mode bit ends u_reset_core's test mode, which clears its two stages and drops the bypass into the reset pins of the clk_core registers; the release comes from the second stage on clk_core, the bit only ever asserts the reset, and jtag mode bounds the path to 8.0 ns"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.start_request"]
to = ["u_sync_request.stage1_q"]
reason = "MBIST start request, a level held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.*"]
to = ["u_sync_acknowledge.stage1_q", "u_sync_done.stage1_q"]
reason = "MBIST acknowledge and done, levels returned to tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.*"]
to = ["u_sync_error.stage1_q"]
reason = "sticky alignment error, a level read by the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_lane0.*", "u_lane1.*", "u_power0.*", "u_power1.*"]
to = ["u_tap.data_shift_q"]
gated_by = ["u_sync_done.q"]
reason = "fail bits are captured only while the synchronized done and the TAP's copy of done are high, when the flags hold still"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "bist", "jtag"]
reason = "core reset asserts asynchronously and releases through u_reset_core on clk_core and u_reset_handshake on tck; test mode holds both cleared and bypassed"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 TAP reset, applied directly to the TAP, to the mode synchronizers and through u_reset_handshake; tms is high at its release, so the TAP stays in Test-Logic-Reset and the mode bits stay low"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain ones after floorplan and the chains are stitched after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes between tck and clk_core flops, open while the launching clock is low"

# deliberate test bugs for the own checks, planted in the layout folder's copy
[[fault]]
name = "cut_scan_chain"
build = "python3 tests/faults/cut_scan_chain.py --netlist $layout/6_final.v --chains $layout/handoff/chains.json"
command = "make scan-sim SCAN_NETLIST=$layout/6_final.v CHAINS=$layout/handoff/chains.json DFT_WORK=build/fault_checks"
says = "15 passed, 1 failed"
needs = ["$layout/6_final.v", "$layout/handoff/chains.json"]
release = true

[[fault]]
name = "stuck_mbist_compare"
build = "python3 tests/faults/stuck_mbist_compare.py --netlist $layout/6_final.v"
command = "make mbist-gate-sim GATE_NETLIST=$layout/6_final.v HANDOFF=build/fault_checks DFT_WORK=build/fault_checks"
says = "fail bits 00000000000000, expected 00001000000000"
needs = ["$layout/6_final.v"]
release = true

[[fault]]
name = "missing_lockup_latch"
build = "python3 tests/faults/drop_lockup_latch.py $layout/handoff/chains.json"
command = "python3 scripts/check_chains.py $layout/handoff/chains.json"
says = "with 0 lockup latches"
needs = ["$layout/handoff/chains.json"]
release = true

[[fault]]
name = "long_scan_hop"
build = "python3 tests/faults/long_scan_hop.py $layout/handoff/chains.json"
command = "python3 scripts/check_chains.py $layout/handoff/chains.json"
says = "FAIL: chain 9: hop of"
needs = ["$layout/handoff/chains.json"]
release = true

[[fault]]
name = "shrunk_outline"
build = "FAULT_DB=$layout/6_final.odb openroad -exit -no_init -threads 1 tests/faults/shrink_outline.tcl"
command = "make utilization FINAL_DB=$layout/6_final.odb CHECK_OUT=build/fault_checks THREADS=1"
says = "utilization: FAIL utilization"
needs = ["$layout/6_final.odb"]
release = true

[[fault]]
name = "hold_cells_over_limit"
build = "FAULT_DB=$layout/6_final.odb openroad -exit -no_init -threads 1 tests/faults/add_hold_cells.tcl"
command = "make hold-share FINAL_DB=$layout/6_final.odb CHECK_OUT=build/fault_checks THREADS=1"
says = "hold share: FAIL"
needs = ["$layout/6_final.odb"]
release = true

[[fault]]
name = "moved_pin"
build = "FAULT_DB=$layout/6_final.odb openroad -exit -no_init -threads 1 tests/faults/move_pin.tcl"
command = "make pins-check FINAL_DB=$layout/6_final.odb CHECK_OUT=build/fault_checks THREADS=1"
says = "pins: DIFF clk_core box"
needs = ["$layout/6_final.odb"]
release = true

[[fault]]
name = "renamed_hold_cells_over_limit"
build = "FAULT_DB=$layout/6_final.odb openroad -exit -no_init -threads 1 tests/faults/add_renamed_hold_cells.tcl"
command = "make hold-share FINAL_DB=$layout/6_final.odb CHECK_OUT=build/fault_checks THREADS=1"
says = "hold share: FAIL"
needs = ["$layout/6_final.odb"]
release = true

[[fault]]
name = "empty_row_sites"
build = "FAULT_DB=$layout/6_final.odb openroad -exit -no_init -threads 1 tests/faults/remove_decap.tcl"
command = "make fill-check FINAL_DB=$layout/6_final.odb CHECK_OUT=build/fault_checks THREADS=1"
says = "row sites (127.0 um2) hold no cell"
needs = ["$layout/6_final.odb"]
release = true

[[fault]]
name = "fill_without_decap"
build = "python3 tests/faults/plain_fill_def.py $layout/6_final.def"
command = "make decap-capacitance FINAL_DEF=$layout/6_final.def CHECK_OUT=build/fault_checks"
says = "no decap cell (sg13g2_decap_4, sg13g2_decap_8) is placed"
needs = ["$layout/6_final.def"]
release = true
