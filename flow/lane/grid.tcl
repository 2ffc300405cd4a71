source flow/lane/open.tcl
open_lane 2_scan_swap

connect_kit_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps in the core would run parallel to the rails and connect
# nothing, so the rails reach the TopMetal1 straps through via stacks
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width \
  -pitch $topmetal1_pitch -spacing [expr {$topmetal1_pitch / 2 - $topmetal1_width}] \
  -offset $topmetal1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# memories
define_pdn_grid -name memory -macro -cells $lane_macros -grid_over_boundary
add_pdn_stripe -grid memory -layer Metal5 -width $metal5_width \
  -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid memory -layers {Metal4 Metal5}
add_pdn_connect -grid memory -layers {Metal5 TopMetal1}

pdngen
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $lane_build/3_grid.odb
