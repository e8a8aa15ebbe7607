set input_db 3_pdn.odb
source flow/scripts/open.tcl

# global placement
# The cells fill about a fifth of the free core. At a density of 0.60 each
# lane packed into the middle of its channel, which left the capture flops
# at the macros' pin edges more than 150 um from any other flop, beyond
# the scan hop limit. At 0.35 the lanes fill their channels.
global_placement -timing_driven -density 0.35 -pad_left 1 -pad_right 1
write_db $build/4_1_global_place.odb

# port buffers and electrical repair
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose

# macros and supplies
check_macros
global_connect
check_supplies

report_design_area
write_db $build/4_place.odb
write_def $build/4_place.def
