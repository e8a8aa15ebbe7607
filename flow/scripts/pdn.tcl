set input_db 3_scan.odb
source flow/scripts/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# supply enters only at five TopMetal1 taps per rail on the north and south
# edges, so TopMetal1 carries the current across the height and Metal5
# spreads it sideways. Narrow Metal4 straps under the TopMetal1 ones take
# it down to the Metal1 rails, which run parallel to Metal5.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal4 -width 2.0 -spacing 18.0 -pitch 40.0 -offset 8.6
add_pdn_stripe -grid core -layer Metal5 -width 3.0 -spacing 12.12 -pitch 30.24 -offset 6.0
add_pdn_stripe -grid core -layer TopMetal1 -width 10.0 -spacing 10.0 -pitch 40.0 -offset 4.6 \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal4 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# macro grid
# the SRAM supply pins run upright on Metal4, so Metal5 straps cross them.
define_pdn_grid -name macros -macro -voltage_domains CORE -halo {2 2 2 2} -grid_over_boundary \
  -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist}
add_pdn_stripe -grid macros -layer Metal5 -width 3.0 -spacing 12.12 -pitch 30.24 -offset 6.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# supplies and tap points
check_supplies 1
check_taps signoff/keitele_tlc.shared.toml

write_db $build/3_pdn.odb
