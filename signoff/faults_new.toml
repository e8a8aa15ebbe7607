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
